import collections
import os
import random
import sys

import dorris_iq_model as iq

SEED = 5117
CYCLES = 4000
RESET_CYCLES = 6
MID_RESET_START = 2641
MID_RESET_LENGTH = 5
TAGS = 256
ARCHITECTURAL_TAGS = 96
FREE_TAG_RESERVE = 24
ROB_SIZE = 1024

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
STIMULUS_FILE = os.path.join(CASES, "model_stimulus.hex")
EXPECT_FILE = os.path.join(CASES, "model_expect.hex")

# name, bits 23:12, class, pipelined latency (0 for unpipelined), sources
OPERATIONS = [
    ("MUL", 0x080, 0, 3, 2), ("MULW", 0x081, 0, 3, 2), ("CLMUL", 0x082, 0, 3, 2),
    ("MULH", 0x180, 0, 4, 2), ("MADD", 0x1C0, 0, 4, 3),
    ("DIV", 0x480, 0, 0, 2), ("DIVU", 0x481, 0, 0, 2), ("REM", 0x482, 0, 0, 2), ("REMU", 0x483, 0, 0, 2),
    ("FCVT.F.I", 0x840, 1, 3, 1), ("FMIN", 0x881, 1, 3, 2), ("FCVT.I.F", 0x842, 1, 3, 1),
    ("FMV.F.X", 0x800, 1, 3, 0), ("FADD", 0x980, 1, 4, 2), ("FSUB", 0x981, 1, 4, 2),
    ("FMUL", 0xA80, 1, 5, 2), ("FMADD", 0xBC0, 1, 6, 3), ("FNMSUB", 0xBC1, 1, 6, 3),
    ("FDIV", 0xC80, 1, 0, 2), ("FSQRT", 0xC41, 1, 0, 1),
]
PIPELINED = [[op for op in OPERATIONS if op[2] == klass and op[3]] for klass in range(2)]
UNPIPELINED = [[op for op in OPERATIONS if op[2] == klass and not op[3]] for klass in range(2)]

# cycle: list of (policy, limits) packets placed in one group
CONFIGURATIONS = {
    700: [(iq.POLICY_ALTERNATING, [0, 63, 10, 24])],
    1000: [(iq.POLICY_FIRST_ONLY, [24, 24, 24, 24])],
    1200: [(iq.POLICY_SECOND_ONLY, [24, 24, 24, 24])],
    1400: [(iq.POLICY_FIRST_ONLY, [24, 24, 24, 24]), (iq.POLICY_ALTERNATING, [3, 2, 3, 2])],
    1550: [(iq.POLICY_LEAST_LOADED, [1, 24, 24, 1])],
    1700: [(iq.POLICY_LEAST_LOADED, [63, 40, 24, 25])],
}


def phase_of(cycle):
    if cycle < 700:
        return "balanced"
    if cycle < 1800:
        return "mixed"
    if cycle < 2500:
        return "chains"
    if cycle < 2800:
        return "divides"
    return "balanced"


class MicroOpRecord:
    def __init__(self, rob, operation, sources, dest_tag, dest_valid, function, rounding):
        self.rob = rob
        self.name, self.operation, self.klass, self.latency, _ = operation
        self.sources = sources
        self.dest_tag = dest_tag
        self.dest_valid = dest_valid
        self.function = function
        self.rounding = rounding
        self.state = "renamed"

    def slot(self, ready_bits):
        value = 0
        for k, tag in enumerate(self.sources):
            field = (1 << 9) | (tag << 1) | int(ready_bits[tag])
            value |= field << (46 + 10 * k)
        value |= ((self.operation << 12) | self.function) << 22
        value |= self.dest_tag << 14
        value |= int(self.dest_valid) << 13
        value |= self.rob << 3
        value |= self.rounding
        return value


class Rename:
    def __init__(self, rng):
        self.rng = rng
        self.ready = [True] * TAGS
        self.settled = [True] * TAGS
        self.consumers = [0] * TAGS
        self.live = collections.deque(range(ARCHITECTURAL_TAGS))
        self.free = collections.deque(range(ARCHITECTURAL_TAGS, TAGS))
        self.recent = collections.deque(maxlen=20)
        self.next_rob = 0
        self.records = {}
        self.group = None
        self.accepted = 0
        self.toggle = False
        self.configurations = sorted(CONFIGURATIONS.items())

    def allocate_tag(self):
        if len(self.free) < FREE_TAG_RESERVE:
            for _ in range(len(self.live)):
                tag = self.live.popleft()
                if self.settled[tag] and self.consumers[tag] == 0 and tag not in self.recent:
                    self.free.append(tag)
                    if len(self.free) >= 2 * FREE_TAG_RESERVE:
                        break
                else:
                    self.live.append(tag)
        tag = self.free.popleft()
        self.live.append(tag)
        self.ready[tag] = False
        self.settled[tag] = False
        self.recent.append(tag)
        return tag

    def allocate_rob(self):
        while self.next_rob in self.records:
            self.next_rob = (self.next_rob + 1) % ROB_SIZE
        rob = self.next_rob
        self.next_rob = (self.next_rob + 1) % ROB_SIZE
        return rob

    def pick_source(self, dependence):
        if self.recent and self.rng.random() < dependence:
            return self.rng.choice(list(self.recent))
        while True:
            tag = self.rng.choice(self.live)
            if self.settled[tag]:
                return tag

    def new_micro_op(self, klass, divide_rate, dependence):
        if self.rng.random() < divide_rate:
            operation = self.rng.choice(UNPIPELINED[klass])
        else:
            operation = self.rng.choice(PIPELINED[klass])
        sources = [self.pick_source(dependence) for _ in range(operation[4])]
        for tag in sources:
            self.consumers[tag] += 1
        dest_valid = self.rng.random() < 0.95
        dest_tag = self.allocate_tag() if dest_valid else self.rng.randrange(TAGS)
        record = MicroOpRecord(self.allocate_rob(), operation, sources, dest_tag, dest_valid,
                               self.rng.randrange(1 << 12), self.rng.randrange(8))
        self.records[record.rob] = record
        return record

    def make_group(self, cycle):
        phase = phase_of(cycle)
        rng = self.rng
        if phase == "balanced":
            self.toggle = not self.toggle
            classes = [0, 0, 0, 1] if self.toggle else [0, 1, 1, 1]
            rng.shuffle(classes)
            valid = [True] * 4
            divide_rate, dependence = 0.01, 0.25
        elif phase == "mixed":
            classes = [rng.randrange(2) for _ in range(4)]
            valid = [rng.random() < 0.8 for _ in range(4)]
            divide_rate, dependence = 0.03, 0.4
        elif phase == "chains":
            classes = [rng.randrange(2) for _ in range(4)]
            valid = [rng.random() < 0.7 for _ in range(4)]
            divide_rate, dependence = 0.02, 0.8
        else:
            classes = [rng.randrange(2) for _ in range(4)]
            valid = [rng.random() < 0.6 for _ in range(4)]
            divide_rate, dependence = 0.12, 0.4
        if phase != "balanced" and rng.random() < 0.08:
            valid = [False] * 4
        items = [None] * 4
        if self.configurations and self.configurations[0][0] <= cycle:
            _, packets = self.configurations.pop(0)
            for j, (policy, limits) in enumerate(packets):
                items[1 + j] = ("config", policy, limits, rng.getrandbits(50))
        for i in range(4):
            if valid[i] and items[i] is None:
                items[i] = self.new_micro_op(classes[i], divide_rate, dependence)
        return items

    def offer(self, cycle, inputs):
        if self.group is None:
            self.group = self.make_group(cycle)
        for i, item in enumerate(self.group):
            if item is None:
                inputs["disp_valid"][i] = False
                inputs["disp_uop"][i] = self.rng.getrandbits(iq.SLOT_BITS)
            elif isinstance(item, tuple):
                _, policy, limits, filler = item
                value = (1 << 76) | (filler << 26) | policy
                for q, limit in enumerate(limits):
                    value |= limit << (2 + 6 * q)
                inputs["disp_valid"][i] = True
                inputs["disp_uop"][i] = value
            else:
                inputs["disp_valid"][i] = True
                inputs["disp_uop"][i] = item.slot(self.ready)
        if not any(inputs["disp_valid"]):
            self.group = None

    def taken(self):
        for item in self.group:
            if isinstance(item, MicroOpRecord):
                item.state = "queued"
                self.accepted += 1
        self.group = None

    def finish(self, record):
        record.state = "done"
        for tag in record.sources:
            self.consumers[tag] -= 1
        del self.records[record.rob]

    def discard_queued(self):
        discarded = 0
        for record in list(self.records.values()):
            if record.state != "queued":
                continue
            if record.dest_valid:
                self.ready[record.dest_tag] = True
                self.settled[record.dest_tag] = True
            self.finish(record)
            discarded += 1
        return discarded

    def end_of_cycle(self, wakeups, kill):
        for tag in wakeups:
            self.ready[tag] = True
        if kill is not None:
            self.ready[kill] = False


class ExecutionUnits:
    def __init__(self, rng, rename):
        self.rng = rng
        self.rename = rename
        self.pending = []
        self.sequence = 0
        self.kills = {}
        self.settle = collections.defaultdict(list)
        self.notices = collections.defaultdict(list)
        self.writebacks = collections.Counter()
        self.issued = 0
        self.dropped = 0
        self.notice_count = 0
        self.kill_count = 0
        self.wakeup_count = 0
        self.peak = 0

    def schedule_wakeup(self, cycle, tag):
        cancellable = self.rng.random() < 0.12
        self.pending.append((cycle, self.sequence, tag, cancellable))
        self.sequence += 1

    def issue(self, cycle, outputs):
        count = 0
        for port in range(iq.PORTS):
            if not outputs["iss_valid"][port]:
                continue
            count += 1
            payload = outputs["iss_payload"][port]
            record = self.rename.records[iq.bits(payload, 3, 10)]
            killed = {self.kills.get(cycle), self.kills.get(cycle - 1)} - {None}
            if any(tag in killed for tag in record.sources):
                self.dropped += 1
                continue
            self.issued += 1
            if record.latency:
                writeback = cycle + record.latency
            else:
                notice = cycle + 2 + self.rng.randrange(7)
                longest = min(63, cycle + 64 - notice)
                cycles_left = 10 if self.rng.random() < 0.3 else self.rng.randint(10, longest)
                self.notices[notice].append((port // 2, cycles_left))
                writeback = notice + cycles_left
            self.writebacks[(port, writeback)] += 1
            if record.dest_valid:
                self.schedule_wakeup(writeback - 2, record.dest_tag)
            self.rename.finish(record)
        self.peak = max(self.peak, count)

    def drive(self, cycle, inputs):
        for w in range(iq.WAKEUPS):
            inputs["wk_tag"][w] = self.rng.randrange(TAGS)
        inputs["kill_tag"] = self.rng.randrange(TAGS)
        for q in range(iq.QUEUES):
            inputs["dvn_cycles"][q] = self.rng.randrange(64)

        # WAKEUPS, AT MOST ONE CANCELLABLE
        self.pending.sort()
        sent = []
        cancellable_sent = False
        keep = []
        for item in self.pending:
            due, _, tag, cancellable = item
            if due > cycle or len(sent) == iq.WAKEUPS or (cancellable and cancellable_sent):
                keep.append(item)
                continue
            sent.append(tag)
            if cancellable:
                cancellable_sent = True
                if self.rng.random() < 0.45:
                    self.kills[cycle + 2] = tag
                    self.schedule_wakeup(cycle + 3 + self.rng.randrange(6), tag)
                else:
                    self.settle[cycle + 2].append(tag)
            else:
                self.settle[cycle].append(tag)
        self.pending = keep
        for w, tag in enumerate(sent):
            inputs["wk_valid"][w] = True
            inputs["wk_tag"][w] = tag
        self.wakeup_count += len(sent)

        # KILL
        kill = self.kills.get(cycle)
        if kill is not None:
            inputs["kill_valid"] = 1
            inputs["kill_tag"] = kill
            self.kill_count += 1

        # NOTICES
        for queue, cycles_left in self.notices.pop(cycle, []):
            inputs["dvn_valid"][queue] = True
            inputs["dvn_cycles"][queue] = cycles_left
            self.notice_count += 1

        # READ LANES
        if self.rng.random() < 0.05:
            offered = self.rng.getrandbits(16) & self.rng.getrandbits(16)
        elif self.rng.random() < 0.3:
            offered = 0xFFFF & ~(self.rng.getrandbits(16) & self.rng.getrandbits(16))
        else:
            offered = 0xFFFF
        inputs["rfg_avail"] = offered
        return sent, kill

    def end_of_cycle(self, cycle):
        for tag in self.settle.pop(cycle, []):
            self.rename.settled[tag] = True

    def collisions(self):
        return sum(1 for count in self.writebacks.values() if count > 1)


# The committed trace was made before the dispatch throttle. Its configuration packets carry random
# filler in bits 27:26, so the generator and its replay leave the throttle out, and the trace stays
# as it is; the bench's trace run clears those bits.
def generate():
    rng = random.Random(SEED)
    model = iq.DorrisIqModel(throttle_field=False)
    rename = Rename(rng)
    execution = ExecutionUnits(rng, rename)
    stimulus = []
    expect = []
    discarded = 0
    for cycle in range(CYCLES):
        outputs = model.outputs()
        inputs = iq.idle_inputs()
        in_reset = cycle < RESET_CYCLES or MID_RESET_START <= cycle < MID_RESET_START + MID_RESET_LENGTH
        inputs["rst_n"] = 0 if in_reset else 1

        execution.issue(cycle, outputs)
        if cycle == MID_RESET_START + 2:
            discarded = rename.discard_queued()
        sent, kill = execution.drive(cycle, inputs)
        rename.offer(cycle, inputs)

        stepped = model.step(inputs)
        assert stepped == outputs
        if inputs["rst_n"] and outputs["disp_ready"] and any(inputs["disp_valid"]):
            rename.taken()
        rename.end_of_cycle(sent, kill)
        execution.end_of_cycle(cycle)
        stimulus.append(iq.pack_stimulus(inputs))
        expect.append(iq.pack_expect(outputs))

    summary = {
        "micro-ops accepted": rename.accepted,
        "micro-ops issued": execution.issued,
        "issues dropped by a kill": execution.dropped,
        "wakeups": execution.wakeup_count,
        "kills": execution.kill_count,
        "notices": execution.notice_count,
        "discarded by the mid-traffic reset": discarded,
        "peak issue per cycle": execution.peak,
        "writeback collisions": execution.collisions(),
    }
    return stimulus, expect, summary


def replay(stimulus):
    model = iq.DorrisIqModel(throttle_field=False)
    return [iq.pack_expect(model.step(iq.unpack_stimulus(line))) for line in stimulus]


def read_stimulus():
    with open(STIMULUS_FILE) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_lines(path, values, width):
    with open(path, "w") as handle:
        for value in values:
            handle.write(iq.hex_line(value, width) + "\n")


# The committed stimulus was recorded closed-loop under an earlier lane rule. The expected outputs
# are replayed from it open-loop, so a model change moves only them. --stimulus records a new pair.
def main():
    if "--stimulus" in sys.argv[1:]:
        stimulus, expect, summary = generate()
        assert replay(stimulus) == expect, "the trace does not replay open-loop"
        write_lines(STIMULUS_FILE, stimulus, iq.STIMULUS_BITS)
        for name, value in summary.items():
            print("%-36s %d" % (name, value))
    else:
        stimulus = read_stimulus()
        if len(stimulus) != CYCLES:
            raise SystemExit("model_stimulus.hex has %d lines, not %d" % (len(stimulus), CYCLES))
        expect = replay(stimulus)
    write_lines(EXPECT_FILE, expect, iq.EXPECT_BITS)
    print("%d cycles written to model_expect.hex" % len(expect))
    return 0


if __name__ == "__main__":
    sys.exit(main())
