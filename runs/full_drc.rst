Full DRC deck
=============

Sign-off runs the kit's main DRC rules on every database, and on a block of over 10,000 cells a
release run leaves the kit's extra rules out. A chip integrator runs them, so all three sign-off
configurations now set ``extra_rules = true`` in ``[decks]``, and the extra rules run in every
sign-off run, the release runs included.

Base
----

The first run of the full deck was ``signoff run signoff/mangaba_dfe.toml --only drc`` with 4
jobs on the base of trial b1 (run record Flow timing brought to sign-off's slow corner), while two
layouts and another sign-off run shared the machine. It passed with no marker in any part:

::

    PASS  drc          3 of 3 items passed, 2924 s

The deck runs in nine parts, each one KLayout job on one core. The extra rules are six of them,
and the first extra part (179 rule categories, the well, diffusion and implant rules among them)
is the longest part of the deck.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule categories
     - Markers
     - Time (minutes)
   * - extra rules, part 0
     - 179
     - 0
     - 38
   * - extra rules, parts 1 to 4
     - 1, 1, 1 and 2
     - 0
     - 7, 18, 19 and 19
   * - extra rules, part 5
     - 88
     - 0
     - 11
   * - back end (main rules)
     - 540
     - 0
     - 10
   * - front end (main rules)
     - 41
     - 0
     - 6
   * - wells (main rules)
     - 9
     - 0
     - 5

The streamed GDS took 4 minutes before the parts began, and the whole check took 48.8 minutes
of wall time. With enough jobs the first extra part sets the check's length at about 40 minutes,
against about 20 minutes for the main rules alone in release 1.5. A release run of the three
databases runs sign-off six times, so the full deck adds roughly two hours to it.
