Tracking step and drift case
============================

The legal range of ``TRACK_STEP`` and the drift case of the final revision were chosen from the
reference model alone. The study is ``model/track_range.py`` (``make -C model track-range``) in
the patched sources that ``make final-src`` writes. It runs five inputs of the case generator with
tracking off and at every step from 3 to 12, with the model's range check widened for the study.
No RTL or testbench took part, because neither existed for the final revision when the range was
fixed.

Largest nudge
-------------

The largest ``|q * r|`` is ``256 * 512 = 131,072``, from an error of -400 (a soft output
saturated below level -7) times a sample of -512. Its nudge at each step is given below against
unity gain of a live tap (``2048 << 4``) and against the 18-bit range.

======  ==============  ===========  ==============
Step    Largest nudge   Of unity     Of the range
======  ==============  ===========  ==============
4       8,192           1/4          3.1%
5       4,096           1/8          1.6%
6       2,048           1/16         0.78%
8       512             1/64         0.20%
10      128             1/256        0.05%
======  ==============  ===========  ==============

In the runs below the largest nudge actually seen at step 6 was 29 to 95, because errors stay
within -16 to 15 while the eye is open.

Model figures
-------------

Each cell is the mean squared slicer error with tracking over that with tracking off on the same
input, with the decision errors against the transmitted levels in parentheses. The in-service
input is the first two groups of ``in_service``, and the still input is ``track_drift_on``
without its drifting echo.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 18 18 18

   * - Step
     - ``track_drift_on``
     - still input
     - ``short_preecho``
     - ``track_workload``
     - in service
   * - off
     - 56.41 (400)
     - 5.23 (1)
     - 29.99 (251)
     - 66.06 (1,119)
     - 72.81 (8,459)
   * - 3
     - 1.649 (2,354)
     - 15.835 (1,935)
     - 2.723 (4,125)
     - 1.494 (11,973)
     - 1.353 (49,395)
   * - 4
     - 0.120 (29)
     - 0.986 (28)
     - 0.529 (416)
     - 0.173 (381)
     - 1.196 (39,817)
   * - 5
     - 0.150 (22)
     - 0.777 (22)
     - 0.357 (124)
     - 0.166 (311)
     - 0.421 (8,004)
   * - 6
     - 0.256 (1)
     - 1.226 (26)
     - 0.470 (136)
     - 0.216 (340)
     - 0.443 (6,594)
   * - 7
     - 0.505 (21)
     - 0.555 (2)
     - 0.594 (164)
     - 0.304 (386)
     - 0.524 (5,965)
   * - 8
     - 0.797 (136)
     - 0.661 (2)
     - 0.717 (187)
     - 0.300 (421)
     - 0.988 (16,935)
   * - 10
     - 0.961 (367)
     - 0.966 (2)
     - 0.936 (226)
     - 0.538 (593)
     - 0.776 (6,039)
   * - 11
     - 0.998 (399)
     - 0.993 (1)
     - 0.992 (246)
     - 0.931 (1,025)
     - 0.972 (8,087)

The share of tap nudges that moved a tap at step 10 was 0.5% on the still input and 8 to 17% on
the others, and at step 11 it was 0 to 2.5%.

Legal range
-----------

Step 3 lost lock on every input and step 4 on the in-service input (66% decision errors). Step 5
worked on all five, but it is one step from a failing setting. The smallest legal step is
therefore 6, whose largest nudge is one sixteenth of unity gain. At step 11 almost every nudge
rounds to 0 and the slicer error stays within 7% of tracking off, so the largest legal step is 10,
the last at which a typical nudge still moves a tap. The range 6 to 10 is the plan's estimate,
confirmed.

Drift case
----------

``track_drift_off`` and ``track_drift_on`` share one input at segment length 128 with three
training sequences 16 segments apart, so two brackets are chained. Besides a static channel
(pre-echo 0.1 two symbols early, echo 0.15 five symbols late) an echo three symbols late has
gain ``0.1 * cos(phase)``, and its phase turns once per bracket with its peak at the middle of
each training sequence. Every estimate therefore sees the same echo, the interpolated line stays
flat, and between two sequences the echo swings to -0.1 and back. ``track_drift_on`` uses step 6.
The generator writes these model figures into ``track_drift_on/figures.txt``:

================================  ============  ============
Figure                            Tracking off  Step 6
================================  ============  ============
Mean squared slicer error         56.41         14.46
Decision errors of 4,352          400           1
================================  ============  ============

The ratio is 0.2563. On the still input, step 6 raised the slicer error by 23%, so the gain
comes from following the drift, not from correcting poor estimates. The drift is far faster than
a real vehicle's (one turn per 2,048 symbols) so that the case stays short.

Weaknesses
----------

* Decision-directed tracking needs an open eye. On the in-service input, whose first group runs
  with 7 to 58% decision errors per segment with tracking off, step 8 went from 14% at segment 19
  to 42 to 59% in segments 31 to 49 and recovered only at the next load (segment 50), while
  step 7 reached 0% from segment 24 on. The study prints the decision error rate per output
  segment for steps 0, 7 and 8.
* At step 6 on a still channel the nudges add error (ratio 1.226 on the still input). The step
  must suit the speed of the channel.
* In ``track_saturate`` 892 of 1,152 soft outputs are saturated, because the clamped taps come
  from a hot input. A clamp that is wrong by one or two LSB may therefore pass the bit-exact
  check, while a wrap-around instead of a clamp changes a tap's sign and shows.
* The figures are from the model only. None of the tracking cases had been run in a simulator of
  the final RTL when this record was written.
