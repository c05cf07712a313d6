"""Mangaba-DFE reference model, bit-exact at the level of one symbol slot."""

import numpy as np

INDEX_MASK = (1 << 24) - 1
DELAY = 2
PRIME_SLOTS = 8
READY_MARGIN = 23
TABLE_WORDS = 512
LEVELS_PER_WORD = 21


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def level(code):
    return 2 * code - 7


def below(index, reference):
    """True when index lies before reference, modulo 2^24."""
    distance = (reference - index) & INDEX_MASK
    return 0 < distance < (1 << 23)


class Header:
    def __init__(self, word):
        self.segment = word & 0xFF
        self.first = (word >> 8) & 0x3FF
        self.count = (word >> 18) & 0x3FFF

    def words(self):
        return 1 + (self.count + LEVELS_PER_WORD - 1) // LEVELS_PER_WORD


class Record:
    def __init__(self):
        self.valid = False
        self.start = 0
        self.group = 0
        self.first = 0
        self.count = 0


class Pass:
    def __init__(self, kind, earliest, owner):
        self.kind = kind
        self.earliest = earliest
        self.owner = owner


class DfeModel:
    """Runs one datapath start on a list of accepted symbols."""

    def __init__(self, seg_length, fb_taps=96, train_step=11, table=None, log=None, capacity=1 << 20):
        if not 6 <= seg_length <= 1024:
            raise ValueError("seg_length must be 6 to 1024")
        if not 72 <= fb_taps <= 104:
            raise ValueError("FB_TAPS must be 72 to 104")
        if not 4 <= train_step <= 15:
            raise ValueError("train_step must be 4 to 15")
        self.seg_length = seg_length
        self.fb_taps = fb_taps
        self.mu = train_step
        self.table = list(table or []) + [0] * (TABLE_WORDS - len(table or []))
        self.log = log or (lambda text: None)
        self.fill = 24 * seg_length

        # split of taps between the two update slots
        self.half0_fb = min(fb_taps, 36)

        # stored stream, with room for indices below 0
        self.offset = 128
        self.samples = np.zeros(capacity + 2 * self.offset, dtype=np.int64)
        self.received = 0
        self.word_codes = []
        self.pending_code = (7, 0)

        # framer
        self.locked = False
        self.expected = 0
        self.in_group = False
        self.group_count = 0
        self.group_index = 0
        self.group_broken = False
        self.sync_errors = 0

        # live taps and equalizer lines
        self.live_ff = np.zeros(32, dtype=np.int64)
        self.live_ff[18] = 2048 << 4
        self.live_fb = np.zeros(fb_taps, dtype=np.int64)
        self.feedback = np.full(capacity + 2 * self.offset, 16 * level(0), dtype=np.int64)

        # tap banks by tap identity
        self.work_ff = np.zeros(32, dtype=np.int64)
        self.work_ff[18] = 8192
        self.work_fb = np.zeros(fb_taps, dtype=np.int64)
        self.est_ff = [np.zeros(32, dtype=np.int64) for _ in range(2)]
        self.est_fb = [np.zeros(fb_taps, dtype=np.int64) for _ in range(2)]
        self.step_ff = [np.zeros(32, dtype=np.int64) for _ in range(2)]
        self.step_fb = [np.zeros(fb_taps, dtype=np.int64) for _ in range(2)]
        self.records = [Record(), Record()]
        self.record_effects = []
        self.record_history = []
        self.estimate_set = 0

        # trainer
        self.state = "idle"
        self.pointer = 0
        self.header = None
        self.header_effect = None
        self.sequence_first = 0
        self.sequence_start = 0
        self.sequence_group = 0
        self.group_during_run = False
        self.passes = []
        self.pass_busy_until = -1
        self.last_owner = None
        self.last_end = -10
        self.trained = 0
        self.lost = 0
        self.events = []

        # interpolator
        self.opened = {}
        self.open_upto = -1
        self.last_open = -(1 << 30)
        self.actions = {}
        self.bracket_active = False
        self.adds_left = 0
        self.step_set = 0
        self.closing = {}
        self.closed_brackets = 0

    # stored flags of the output side

    def stored_flags(self, index):
        word = index // 6
        position, group = self.word_codes[word] if word < len(self.word_codes) else self.pending_code
        seg_start = position == index % 6
        return seg_start, seg_start and group == 1

    def is_open(self, index):
        """A stored segment start opens an output segment a full segment after the last one, or
        at a group start, and never right after another."""
        if index < 0:
            return False
        while self.open_upto < index:
            at = self.open_upto + 1
            seg_start, group_start = self.stored_flags(at)
            opens = (seg_start and self.last_open != at - 1
                     and (group_start or at - self.last_open >= self.seg_length))
            if opens:
                self.last_open = at
            self.opened[at] = opens
            self.open_upto = at
        return self.opened[index]

    def reserved(self, decided):
        return self.is_open(decided + 1) or self.is_open(decided) or self.is_open(decided - 1)

    def pass_allow(self, decided):
        return not (self.reserved(decided) or self.reserved(decided + 1) or self.reserved(decided + 2))

    # framer

    def frame(self, index, sample, seg_sync, group_start):
        sync = seg_sync or group_start
        seg_start = False
        error = False
        if sync:
            if self.locked and self.expected != 0:
                error = True
            seg_start = True
            self.locked = True
        elif self.locked and self.expected == 0:
            seg_start = True
        if self.locked:
            position = 0 if seg_start else self.expected
            self.expected = (position + 1) % self.seg_length
        if error:
            self.sync_errors += 1
            if not group_start:
                self.group_broken = True
        if group_start:
            self.group_count = (self.group_count + 1) & 0xFF
            self.group_index = index & INDEX_MASK
            self.in_group = True
            self.group_broken = False

        # pack the word and its start code
        self.samples[index + self.offset] = sample
        self.received = index + 1
        if index % 6 == 0:
            self.pending_code = (7, 0)
        if seg_start:
            self.pending_code = (index % 6, 1 if group_start else 0)
        if index % 6 == 5:
            self.word_codes.append(self.pending_code)
        return seg_start, group_start, error

    # trainer

    def window(self, newest):
        """Samples newest, newest - 1, ..., newest - 31 (0 below index 0)."""
        top = newest + self.offset
        return self.samples[top - 31:top + 1][::-1]

    def known_levels(self, pointer, count):
        levels = []
        for number in range(count):
            word = self.table[(pointer + 1 + number // LEVELS_PER_WORD) % TABLE_WORDS]
            levels.append(level((word >> (3 * (number % LEVELS_PER_WORD))) & 7))
        return np.array(levels, dtype=np.int64)

    def train(self):
        """Apply every training pass of the current run to the working set."""
        count = self.header.count
        first = self.sequence_absolute
        known = self.known_levels(self.pointer, count)
        fb = self.fb_taps
        padded = np.concatenate([np.zeros(fb, dtype=np.int64), 16 * known])
        errors = {}
        bias = 1 << (self.mu - 1)
        for number in range(count + DELAY):
            if number < count:
                window = self.window(first + number + 18)
                history = padded[number:number + fb][::-1]
                acc = int(np.dot(self.work_ff >> 2, window)) + int(np.dot(self.work_fb >> 2, history))
                output = sat_int((acc + 1024) >> 11, 10)
                errors[number] = output - 16 * int(known[number])
            late = number - DELAY
            if fb <= late < count:
                error = errors[late]
                regressor_ff = self.window(first + late + 18)
                regressor_fb = padded[late:late + fb][::-1]
                self.work_ff = sat(self.work_ff - ((error * regressor_ff + bias) >> self.mu), 16)
                self.work_fb = sat(self.work_fb - ((error * regressor_fb + bias) >> self.mu), 16)

    def fetch(self, slot):
        if self.pointer >= TABLE_WORDS:
            self.state = "idle"
            return
        header = Header(self.table[self.pointer])
        if header.count == 0:
            self.state = "idle"
            return
        self.header = header
        first = (self.group_index + header.segment * self.seg_length + header.first) & INDEX_MASK
        if below(first, slot & INDEX_MASK):
            self.lost += 1
            self.events.append((slot, "lost", "first symbol already passed"))
            self.pointer += header.words()
            self.header_effect = slot + 2
            self.state = "fetch"
            return
        self.sequence_first = first
        self.sequence_start = (self.group_index + header.segment * self.seg_length) & INDEX_MASK
        self.sequence_group = self.group_count
        self.state = "wait"

    def restart_group(self, slot):
        self.pointer = 0
        self.header_effect = slot + 2
        self.state = "fetch"

    def trainer_slot(self, slot, group_start):
        # group starts and broken groups
        if self.state == "run":
            if group_start:
                self.group_during_run = True
            if slot == self.run_end:
                self.end_run(slot)
        elif group_start:
            if self.state in ("wait", "collect"):
                self.lost += 1
                self.events.append((slot, "lost", "group start before the sequence was buffered"))
            self.restart_group(slot)
        elif self.group_broken and self.state in ("fetch", "wait", "collect"):
            if self.state in ("wait", "collect"):
                self.lost += 1
                self.events.append((slot, "lost", "misplaced sync"))
            self.state = "idle"

        # header in effect
        if self.state == "fetch" and slot == self.header_effect:
            self.fetch(slot)

        # first symbol and readiness
        index = slot & INDEX_MASK
        if self.state == "wait" and index == self.sequence_first:
            self.sequence_absolute = slot
            self.state = "collect"
        if self.state == "collect" and index == (self.sequence_first + self.header.count + READY_MARGIN) & INDEX_MASK:
            self.state = "run"
            self.run_end = None
            self.group_during_run = False
            earliest = slot + 1 + PRIME_SLOTS
            for _ in range(self.header.count + DELAY):
                self.passes.append(Pass("train", earliest, "trainer"))
            self.passes.append(Pass("estimate", earliest, "trainer"))
            self.passes.append(Pass("step0", earliest, "interp"))
            self.passes.append(Pass("step1", earliest, "interp"))

    def schedule_passes(self, slot, decided):
        if not self.passes or slot <= self.pass_busy_until:
            return
        job = self.passes[0]
        earliest = job.earliest
        if self.last_owner is not None and self.last_owner != job.owner:
            earliest = max(earliest, self.last_end + 2)
        if slot < earliest or not self.pass_allow(decided):
            return
        self.passes.pop(0)
        self.pass_busy_until = slot + 1
        self.last_owner = job.owner
        self.last_end = slot + 1
        if job.kind == "estimate":
            self.estimate_pass(slot)
        elif job.kind == "step0":
            self.step_pass(slot, 0)
        elif job.kind == "step1":
            self.step_pass(slot, 1)

    def estimate_pass(self, slot):
        self.train()
        target = self.estimate_set
        self.est_ff[target] = sat((self.work_ff + 2) >> 2, 14)
        self.est_fb[target] = sat((self.work_fb + 2) >> 2, 14)
        self.finished = Record()
        self.finished.valid = True
        self.finished.start = self.sequence_start
        self.finished.group = self.sequence_group
        self.finished.first = self.sequence_first
        self.finished.count = self.header.count
        self.finished_set = target
        self.run_end = slot + 2
        self.log("slot %d: estimate into set %d (first symbol %d, count %d)"
                 % (slot, target, self.sequence_first, self.header.count))

    def end_run(self, slot):
        """The event slot after the estimate pass frees the trainer for the next header."""
        self.trained += 1
        self.events.append((slot, "estimate", self.finished_set))
        if self.group_during_run:
            self.restart_group(slot)
        elif self.group_broken:
            self.state = "idle"
        else:
            self.pointer += self.header.words()
            self.header_effect = slot + 2
            self.state = "fetch"

    def step_pass(self, slot, half):
        target = self.finished_set
        other = 1 - target
        partner = self.records[other]
        closes = (partner.valid and partner.group == self.finished.group
                  and self.finished.start == (partner.start + 16 * self.seg_length) & INDEX_MASK)
        if closes and half == 0:
            self.step_ff[other] = self.est_ff[target] - self.est_ff[other]
            self.step_fb[other][:self.half0_fb] = self.est_fb[target][:self.half0_fb] - self.est_fb[other][:self.half0_fb]
        elif closes:
            self.step_fb[other][self.half0_fb:] = self.est_fb[target][self.half0_fb:] - self.est_fb[other][self.half0_fb:]
        if half == 1:
            self.record_effects.append((slot + 3, target, self.finished))
            self.record_history.append((slot + 3, self.finished.start))
            self.estimate_set = 1 - target

    # interpolator

    def decide_action(self, first):
        """Action of the segment whose first symbol is first, decided in its prefetch slot."""
        span = 16 * self.seg_length
        action = ("hold", None)
        for choice in (0, 1):
            record = self.records[choice]
            partner = self.records[1 - choice]
            if (record.valid and record.start == (first & INDEX_MASK) and partner.valid
                    and partner.group == record.group
                    and partner.start == (record.start + span) & INDEX_MASK):
                action = ("load", choice)
                if self.bracket_active and self.adds_left == 1:
                    self.closing[first] = (self.step_ff[self.step_set].copy(),
                                           self.step_fb[self.step_set].copy())
                self.bracket_active = True
                self.adds_left = 16
                self.step_set = choice
                break
        else:
            if self.bracket_active:
                action = ("add", self.step_set)
                self.adds_left -= 1
                if self.adds_left == 0:
                    self.bracket_active = False
        if action[0] == "load":
            chosen = action[1]
            values = (self.est_ff[chosen].copy(), self.est_fb[chosen].copy())
        elif action[0] == "add":
            chosen = action[1]
            values = (self.step_ff[chosen].copy(), self.step_fb[chosen].copy())
        else:
            values = None
        self.actions[first] = (action[0], values)

    def update_lanes(self, first, half):
        kind, values = self.actions[first]
        if kind == "hold":
            return
        ff, fb = values
        split = self.half0_fb

        # check that a load closing a bracket equals its sixteenth add
        if kind == "load" and first in self.closing:
            step_ff, step_fb = self.closing[first]
            if half == 0:
                assert np.array_equal(self.live_ff + step_ff, ff << 4)
                assert np.array_equal(self.live_fb[:split] + step_fb[:split], fb[:split] << 4)
            else:
                assert np.array_equal(self.live_fb[split:] + step_fb[split:], fb[split:] << 4)
                del self.closing[first]
                self.closed_brackets += 1
        if half == 0:
            if kind == "load":
                self.live_ff = ff << 4
                self.live_fb[:split] = fb[:split] << 4
            else:
                self.live_ff = self.live_ff + ff
                self.live_fb[:split] = self.live_fb[:split] + fb[:split]
        else:
            if kind == "load":
                self.live_fb[split:] = fb[split:] << 4
            else:
                self.live_fb[split:] = self.live_fb[split:] + fb[split:]
            del self.actions[first]

    def training_flag(self, decided):
        for record in self.records:
            if record.valid and ((decided - record.first) & INDEX_MASK) < record.count:
                return 1
        return 0

    # equalizer

    def equalize(self, decided):
        window = self.window(decided + 18)
        top = decided + self.offset
        history = self.feedback[top - self.fb_taps:top][::-1]
        acc = int(np.dot(self.live_ff >> 4, window)) + int(np.dot(self.live_fb >> 4, history))
        soft = sat_int((acc + 1024) >> 11, 10)
        decision = min(max((soft >> 5) + 4, 0), 7)
        self.feedback[top] = 16 * level(decision)
        return soft, decision

    # one slot

    def slot(self, index, sample, seg_sync, group_start):
        while self.record_effects and self.record_effects[0][0] <= index:
            _, target, record = self.record_effects.pop(0)
            self.records[target] = record

        _, started_group, _ = self.frame(index, sample, seg_sync, group_start)

        decided = index - self.fill
        self.trainer_slot(index, started_group)
        self.schedule_passes(index, decided)

        if self.is_open(decided + 1):
            self.decide_action(decided + 1)

        if decided < 0:
            return None
        soft, decision = self.equalize(decided)
        if self.is_open(decided):
            self.update_lanes(decided, 0)
        if self.is_open(decided - 1):
            self.update_lanes(decided - 1, 1)
        seg_flag, group_flag = self.stored_flags(decided)
        training = self.training_flag(decided)
        return soft, decision, int(seg_flag), int(group_flag), training

    def status(self):
        return {"trained": self.trained & 0xFFFF, "lost": self.lost & 0xFFFF,
                "sync_error": 1 if self.sync_errors else 0}


def accepted_mask(stream):
    """For each (sample, seg_sync, group_start, spacing), whether the block accepts it."""
    mask = []
    time = 0
    last = None
    for _, _, _, spacing in stream:
        take = last is None or time - last >= 9
        mask.append(take)
        if take:
            last = time
        time += spacing
    return mask


def accept(stream):
    """Pick the symbols that the block accepts, and whether one was dropped."""
    mask = accepted_mask(stream)
    accepted = [item[:3] for item, take in zip(stream, mask) if take]
    return accepted, 0 if all(mask) else 1


def run(stream, seg_length, fb_taps=96, train_step=11, table=None, log=None, progress=None):
    """Return the expected outputs and the final SEQ_COUNT and STATUS bits for a stream."""
    accepted, spacing_error = accept(stream)
    model = DfeModel(seg_length, fb_taps, train_step, table, log, capacity=len(accepted))
    outputs = []
    for index, (sample, seg_sync, group_start) in enumerate(accepted):
        result = model.slot(index, sample, seg_sync, group_start)
        if result is not None:
            outputs.append(result)
        if progress and index % 20000 == 0 and index:
            progress(index, len(accepted))
    status = model.status()
    status["spacing_error"] = spacing_error
    return outputs, status, model
