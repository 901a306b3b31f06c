import os
import sys
import traceback

import dorris_iq_model as iq

MUL = 0x080
MADD = 0x1C0
FADD = 0x980
FMADD = 0xBC0
DIV = 0x480
FDIV = 0xC80
FSQRT = 0xC41
ALL_LANES = 0xFFFF
NEVER_WOKEN = 0xEE


def slot(operation, sources=(), dest_tag=0, rob=0, function=0):
    value = 0
    for k, (tag, ready) in enumerate(sources):
        value |= ((1 << 9) | (tag << 1) | int(ready)) << (46 + 10 * k)
    opcode = (operation << 12) | function
    value |= opcode << 22
    value |= dest_tag << 14
    value |= 1 << 13
    value |= rob << 3
    return value


def config(policy, limits, throttle=0):
    value = (1 << 76) | (throttle << 26) | policy
    for q, limit in enumerate(limits):
        value |= limit << (2 + 6 * q)
    return value


def payload_of(slot_value):
    return slot_value & ((1 << iq.PAYLOAD_BITS) - 1)


class Bench:
    def __init__(self, reset_cycles=4):
        self.model = iq.DorrisIqModel()
        self.reset_cycles = reset_cycles
        self.groups = []
        self.events = {}
        self.trace = []
        self.taken_at = []

    def offer(self, *slots, earliest=0):
        self.groups.append((earliest, list(slots)))

    def at(self, cycle, **fields):
        self.events.setdefault(cycle, []).append(fields)

    def run(self, cycles):
        for _ in range(cycles):
            cycle = self.model.cycle
            inputs = iq.idle_inputs(rst_n=0 if cycle < self.reset_cycles else 1)
            inputs["rfg_avail"] = ALL_LANES
            for fields in self.events.get(cycle, []):
                for name, value in fields.items():
                    if name == "wakeups":
                        for w, tag in enumerate(value):
                            inputs["wk_valid"][w] = True
                            inputs["wk_tag"][w] = tag
                    elif name == "kill":
                        inputs["kill_valid"] = 1
                        inputs["kill_tag"] = value
                    elif name == "notice":
                        queue, cycles_left = value
                        inputs["dvn_valid"][queue] = True
                        inputs["dvn_cycles"][queue] = cycles_left
                    else:
                        inputs[name] = value
            offered = self.groups and self.groups[0][0] <= cycle
            if offered:
                for i, value in enumerate(self.groups[0][1]):
                    inputs["disp_valid"][i] = True
                    inputs["disp_uop"][i] = value
            outputs = self.model.step(inputs)
            if inputs["rst_n"] and outputs["disp_ready"] and offered:
                self.groups.pop(0)
                self.taken_at.append(cycle)
            self.trace.append(outputs)

    def issues(self, port):
        return [c for c, outputs in enumerate(self.trace) if outputs["iss_valid"][port]]


# UNOBSTRUCTED LATENCY

def test_five_cycle_latency():
    bench = Bench()
    multiply = slot(MUL, [(0x11, True), (0x12, True)], dest_tag=0x20, rob=5)
    add = slot(FADD, [(0x13, True), (0x14, True)], dest_tag=0x21, rob=6)
    bench.offer(multiply, add)
    bench.run(20)
    assert bench.taken_at == [7]
    assert bench.issues(0) == [12]
    assert bench.issues(4) == [12]
    outputs = bench.trace[12]
    assert outputs["iss_payload"][0] == payload_of(multiply)
    assert outputs["iss_payload"][4] == payload_of(add)

    # rotation is 0 in cycle k+2 = 6, so again in the hand-out cycle 10, where both micro-ops sit in
    # their transport registers and count for both ports of queues 0 and 2
    assert outputs["iss_lane"][0] == [(1, 0), (1, 1), (0, 0)]
    assert outputs["iss_lane"][4] == [(1, 4), (1, 6), (0, 0)]
    expected_lanes = {0: 0x11, 1: 0x12, 4: 0x13, 6: 0x14}
    for lane in range(iq.LANES):
        assert outputs["rfr_valid"][lane] == (lane in expected_lanes)
        assert outputs["rfr_tag"][lane] == expected_lanes.get(lane, 0)
    assert sum(sum(o["iss_valid"]) for o in bench.trace) == 2


# LANES AND LIMITS

def test_lanes_follow_demand():
    bench = Bench()
    for cycle in range(60):
        bench.at(cycle, rfg_avail=0x0003)
    bench.offer(slot(MUL, [(0x11, True), (0x12, True)], rob=1), earliest=8)
    bench.run(30)

    # In 11 the transport register's micro-op counts for both of queue 0's ports, ranked 6 and 7,
    # so port 0 gets one lane. In 12 only its entry on port 0 demands, and takes both lanes.
    assert bench.taken_at == [8]
    assert bench.issues(0) == [14]
    assert bench.trace[14]["iss_lane"][0] == [(1, 0), (1, 1), (0, 0)]


def test_three_sources_in_every_phase():
    for operation, port in ((MADD, 0), (FMADD, 4)):
        for taken in range(8, 12):
            bench = Bench()
            bench.offer(slot(operation, [(0x11, True), (0x12, True), (0x13, True)], rob=1), earliest=taken)
            bench.run(taken + 12)
            assert bench.taken_at == [taken]
            assert bench.issues(port) == [taken + 5], (operation, taken, bench.issues(port))
            lanes = bench.trace[taken + 5]["iss_lane"][port]
            assert all(valid for valid, _ in lanes) and len({lane for _, lane in lanes}) == 3


def test_three_sources_with_few_lanes():
    # Rotation is 0 in cycle 6. In D3 the micro-op counts for both of its queue's ports, so three or
    # four lanes serve it in D3 only when its queue leads, and D4's hand-out serves it otherwise.
    for operation, port in ((MADD, 0), (FMADD, 4)):
        for offered, lanes in ((3, 0x0007), (4, 0x0F00), (5, 0x801F)):
            for taken in range(8, 12):
                bench = Bench()
                for cycle in range(40):
                    bench.at(cycle, rfg_avail=lanes)
                bench.offer(slot(operation, [(0x11, True), (0x12, True), (0x13, True)], rob=1), earliest=taken)
                bench.run(taken + 12)
                leads = (taken + 3 - 6) % 4 == port // 2
                expected = taken + 5 if offered >= 5 or leads else taken + 6
                assert bench.issues(port) == [expected], (operation, offered, taken, bench.issues(port))


def test_limit_zero_taken_as_one():
    bench = Bench()
    bench.offer(config(iq.POLICY_LEAST_LOADED, [0, 0, 24, 24]))
    bench.offer(*[slot(MUL, [(0x11, True)], rob=i) for i in range(4)])
    bench.run(30)
    assert bench.issues(0) == [13, 20]
    assert bench.issues(2) == [13, 20]


# WAKEUP TO ISSUE

def test_wakeup_to_issue():
    bench = Bench()
    bench.offer(slot(MUL, [(0x40, False), (0x12, True)], dest_tag=0x20, rob=1))
    bench.at(20, wakeups=[0x40])
    bench.run(30)
    assert bench.issues(0) == [22]


def test_wakeup_in_kill_cycle_stands():
    bench = Bench()
    bench.offer(slot(MUL, [(0x40, False)], dest_tag=0x20, rob=1))
    bench.at(20, wakeups=[0x40], kill=0x40)
    bench.run(40)
    assert bench.issues(0) == [22]


def test_replayed_wakeup_returns_held_entry():
    bench = Bench()
    bench.offer(slot(MUL, [(0x40, False), (0x12, True)], dest_tag=0x20, rob=1))
    bench.run(8)
    wakeup = bench.taken_at[0] + 8
    bench.at(wakeup, wakeups=[0x40])
    bench.at(wakeup + 2, wakeups=[0x40], kill=0x40)
    bench.run(200)

    # dropped in W+2, held in W+3 when the kill returns it, selected again in W+4
    assert bench.issues(0) == [wakeup + 2, wakeup + 5]


# KILL RETURNS HELD ENTRIES

def test_kill_returns_held_entries():
    bench = Bench()
    bench.offer(config(iq.POLICY_FIRST_ONLY, [24, 24, 24, 24]))
    bench.offer(
        slot(MUL, [(NEVER_WOKEN, False)], rob=1),
        slot(MUL, [(0x40, False)], dest_tag=0x30, rob=2),
        slot(MUL, [(NEVER_WOKEN, False)], rob=3),
        slot(MUL, [(0x40, False)], dest_tag=0x31, rob=4),
    )
    bench.at(80, wakeups=[0x40])
    bench.at(82, kill=0x40)
    bench.at(90, wakeups=[0x40])
    bench.run(100)
    assert bench.taken_at == [7, 8]

    # rob 2 and 4 are both bound to port 1, past the power-on hold of its slots
    assert bench.issues(1) == [82, 83, 92, 93]
    robs = [iq.bits(bench.trace[c]["iss_payload"][1], 3, 10) for c in bench.issues(1)]
    assert robs == [2, 4, 2, 4]
    assert bench.issues(0) == []


def test_no_kill_frees_entry():
    bench = Bench()
    bench.offer(slot(MUL, [(0x40, False)], rob=2))
    bench.at(30, wakeups=[0x40])
    bench.at(40, wakeups=[0x40])
    bench.run(50)
    assert bench.issues(0) == [32]


# NOTICE AGAINST LATENCY-6 SELECTS

def test_notice_against_latency_six():
    bench = Bench()
    bench.offer(config(iq.POLICY_FIRST_ONLY, [24, 24, 24, 24]))
    # waiting FADDs lead port 4 by one, so every FMADD is bound to port 5
    group = [slot(FDIV, [(0x61, False), (0x02, True)], dest_tag=0x50, rob=100)]
    group.append(slot(FADD, [(NEVER_WOKEN, False)], rob=200))
    for i in range(6):
        group.append(slot(FADD, [(NEVER_WOKEN, False)], rob=201 + i))
        group.append(slot(FMADD, [(0x60, False)], dest_tag=0x70 + i, rob=300 + i))
    for i in range(0, len(group), 3):
        bench.offer(*group[i:i + 3])

    # FDIV issues in A = 82, notice in N = 84 with R = 10, FMADDs ready from N
    notice = 84
    bench.at(80, wakeups=[0x61])
    bench.at(notice - 1, wakeups=[0x60])
    bench.at(notice, notice=(2, 10))
    bench.run(110)
    assert bench.issues(5)[0] == 82

    # selects in N, N+1, N+2 issue; N+3 would write back in N+10, the notice's slot
    port_five = [c - notice for c in bench.issues(5)]
    assert port_five == [-2, 1, 2, 3, 5, 6, 7], port_five
    results = [c + 6 for c in bench.issues(5)[1:]]
    assert notice + 10 not in results
    assert bench.issues(4) == []


# RESET CYCLE RULES

def test_reset_cycle_rules():
    bench = Bench(reset_cycles=4)
    bench.offer(slot(MUL, [(0x11, True)], rob=1))
    bench.run(16)
    ready = [o["disp_ready"] for o in bench.trace]
    assert ready[2:7] == [False] * 5 and ready[7]
    for cycle in range(2, 6):
        outputs = bench.trace[cycle]
        assert not any(outputs["iss_valid"]) and not any(outputs["rfr_valid"])
        assert outputs["rfr_tag"] == [0] * iq.LANES
        assert all(lane == (0, 0) for lanes in outputs["iss_lane"] for lane in lanes)
    assert bench.taken_at == [7]
    assert bench.issues(0) == [12]


def test_reset_in_mid_traffic():
    bench = Bench(reset_cycles=4)
    bench.offer(
        slot(DIV, [(0x11, True), (0x12, True)], dest_tag=0x20, rob=1),
        slot(MUL, [(0x40, False)], rob=2),
        slot(MUL, [(0x41, False)], rob=5),
    )

    # the power-on hold keeps the first divide back until k+65
    bench.run(90)
    assert bench.issues(1) == [70]

    # reset in cycles 100 to 104, k = 5; rob 2 issues in t0+1 and counts, rob 5 is lost
    start, length = 100, 5
    bench.at(start - 1, wakeups=[0x40])
    bench.at(start, wakeups=[0x41])
    for cycle in range(start, start + length):
        bench.at(cycle, rst_n=0)
    bench.at(start + length + 1, notice=(0, 10))
    bench.offer(
        slot(DIV, [(0x13, True), (0x14, True)], dest_tag=0x21, rob=3),
        slot(MUL, [(0x15, True)], rob=4),
        earliest=start,
    )
    bench.run(100)
    assert bench.issues(2) == [start + 1, start + length + 8]
    assert bench.issues(0) == []
    for cycle in range(start + 2, start + length + 2):
        assert not any(bench.trace[cycle]["iss_valid"])
        assert not bench.trace[cycle]["disp_ready"]
    assert not bench.trace[start + length + 2]["disp_ready"]
    assert bench.trace[start + length + 3]["disp_ready"]
    assert bench.taken_at[-1] == start + length + 3

    # the hold keeps the new divide back until k+65, and the late notice changes nothing
    assert bench.issues(1) == [70, start + length + 66]


# DISPATCH THROTTLE

def test_throttle_spacing():
    for throttle in range(4):
        bench = Bench()
        bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, throttle))
        for i in range(12):
            bench.offer(slot(MUL, [(0x11, True)], rob=i), slot(FADD, [(0x12, True)], rob=100 + i))
        bench.run(60)

        # the packet's group and the next one wait by T = 0, then one group every T+1 cycles
        spaced = [9 + (throttle + 1) * i for i in range(11)]
        assert bench.taken_at == [7, 8] + spaced, (throttle, bench.taken_at)
        ready = [o["disp_ready"] for o in bench.trace]
        for cycle in range(9, spaced[-1] + 1):
            assert ready[cycle] == (cycle in spaced), (throttle, cycle)


def test_throttle_change_in_wait():
    bench = Bench()
    multiply = slot(MUL, [(0x11, True)], rob=1)
    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 3))
    bench.offer(multiply)
    bench.offer(multiply)

    # the higher slot's T = 1 wins, and the packets' own group still waits by T = 3
    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 2), multiply, config(iq.POLICY_LEAST_LOADED, [24] * 4, 1))
    bench.offer(multiply)
    bench.offer(multiply)
    bench.run(30)
    assert bench.taken_at == [7, 8, 9, 13, 17, 19]
    ready = [o["disp_ready"] for o in bench.trace]
    assert ready[13:20] == [True, False, False, False, True, False, True]


def test_throttle_reset():
    bench = Bench()
    bench.offer(config(iq.POLICY_LEAST_LOADED, [24] * 4, 3))
    for i in range(8):
        bench.offer(slot(MUL, [(0x11, True)], rob=i))

    # reset in cycles 22 to 25, k = 4, while the wait of the group taken in 21 runs
    for cycle in range(22, 26):
        bench.at(cycle, rst_n=0)
    bench.run(40)
    ready = [o["disp_ready"] for o in bench.trace]
    assert not any(ready[22:29]) and ready[29]
    assert bench.taken_at == [7, 8, 9, 13, 17, 21, 29, 30, 31]


# LANE STARVATION

def lane_count(offer):
    return bin(offer).count("1")


# The latest issue that the lane bound allows a micro-op with the given sources, counting the
# hand-outs from cycle first_handout on. The hand-out in cycle G+1 shares the offer of cycle G.
def issue_bound(offers, first_handout, sources):
    needed = 7 * (4 - sources) + 1
    cycle = first_handout
    while True:
        if lane_count(offers(cycle - 1)) >= sources:
            needed -= 1
            if needed == 0:
                return cycle + 2
        cycle += 1


def first_issue(bench, payload, until):
    while bench.model.cycle <= until:
        bench.run(1)
        outputs = bench.trace[-1]
        for port in range(iq.PORTS):
            if outputs["iss_valid"][port] and outputs["iss_payload"][port] == payload:
                return len(bench.trace) - 1, port
    return None, None


def place_offers(bench, offers, first, last):
    for cycle in range(first, last):
        bench.at(cycle, rfg_avail=offers(cycle))


# Rotation is 0 in cycle 7 after a reset in cycles 0 to 4. The DIV waits on port 1 for two lanes
# while the MADD behind it holds port 0's three sources, and no wakeup comes until the DIV issues.
def divide_behind_madd(offers, horizon=400):
    bench = Bench(reset_cycles=5)
    place_offers(bench, offers, 83, horizon)
    divide = slot(DIV, [(0x11, True), (0x12, True)], dest_tag=0x66, rob=1)
    madd = slot(MADD, [(0x66, False), (0x13, True), (0x14, True)], dest_tag=0x67, rob=2)
    bench.offer(config(iq.POLICY_FIRST_ONLY, [16] * 4), earliest=80)
    bench.offer(divide, earliest=83)
    bench.offer(madd, earliest=84)

    bound = issue_bound(offers, 87, 2)
    issued, port = first_issue(bench, payload_of(divide), bound)
    assert bench.taken_at == [80, 83, 84], bench.taken_at
    assert issued is not None, "DIV not on iss_* by cycle %d" % bound
    assert port == 1, port

    # notice in A+2 with R = 10, and the wakeup of x two cycles before writeback
    bench.at(issued + 2, notice=(0, 10))
    wakeup = issued + 10
    bench.at(wakeup, wakeups=[0x66])
    bound = issue_bound(offers, wakeup, 3)
    done, port = first_issue(bench, payload_of(madd), bound)
    assert done is not None, "MADD not on iss_* by cycle %d" % bound
    assert port == 0 and done >= wakeup + 2, (port, done)
    bench.run(20)
    assert bench.issues(1) == [issued] and bench.issues(0) == [done]
    return issued, done


def test_divide_gets_lanes_from_three_lane_offers():
    issued, done = divide_behind_madd(lambda cycle: 0x0007 if cycle >= 83 else ALL_LANES)
    assert (issued, done) == (90, 102), (issued, done)


# Three-lane offers fall in even cycles, so a single leading port moving on every hand-out would
# lead them only with even ports, and port 1 would never get two lanes.
def test_divide_gets_lanes_from_alternating_offers():
    def offers(cycle):
        if cycle < 83:
            return ALL_LANES
        return 0x0007 if cycle % 2 == 0 else 0x0001
    issued, done = divide_behind_madd(offers)
    assert (issued, done) == (95, 107), (issued, done)


# Sixteen lanes every fourth cycle, each handed out with r = 0. Queue order then serves ports 0 and
# 1 fully and the FADD on port 6 with one lane, while every other micro-op waits on its result z.
def test_fadd_gets_lanes_from_sixteen_lane_offers():
    def offers(cycle):
        if cycle < 80:
            return ALL_LANES
        return ALL_LANES if cycle >= 98 and (cycle - 98) % 4 == 0 else 0

    bench = Bench(reset_cycles=5)
    place_offers(bench, offers, 80, 400)
    z = 0x6A
    add = slot(FADD, [(0x11, True), (0x12, True)], dest_tag=z, rob=1)
    readers = {
        2: slot(MADD, [(z, False), (0x13, True), (0x14, True)], dest_tag=0x70, rob=2),
        3: slot(MADD, [(z, False), (0x15, True), (0x16, True)], dest_tag=0x71, rob=3),
        7: slot(FSQRT, [(z, False)], dest_tag=0x72, rob=4),
        0: slot(MADD, [(z, False), (0x17, True), (0x18, True)], dest_tag=0x73, rob=5),
        4: slot(FMADD, [(z, False), (0x19, True), (0x1A, True)], dest_tag=0x74, rob=6),
        1: slot(MADD, [(z, False), (0x1B, True), (0x1C, True)], dest_tag=0x75, rob=7),
        5: slot(FMADD, [(z, False), (0x1D, True), (0x1E, True)], dest_tag=0x76, rob=8),
    }
    bench.offer(config(iq.POLICY_SECOND_ONLY, [16] * 4), earliest=80)
    bench.offer(add, earliest=83)
    bench.offer(readers[2], earliest=84)
    bench.offer(readers[3], earliest=85)
    bench.offer(readers[7], earliest=86)
    bench.offer(config(iq.POLICY_FIRST_ONLY, [16] * 4), earliest=87)
    bench.offer(readers[0], readers[4], earliest=90)
    bench.offer(readers[1], readers[5], earliest=91)

    bound = issue_bound(offers, 87, 2)
    issued, port = first_issue(bench, payload_of(add), bound)
    assert bench.taken_at == [80, 83, 84, 85, 86, 87, 90, 91], bench.taken_at
    assert issued is not None, "FADD not on iss_* by cycle %d" % bound
    assert port == 6, port
    assert issued == 117, issued

    # z is written back in S+1+4 and woken two cycles before
    wakeup = issued + 2
    bench.at(wakeup, wakeups=[z])
    bench.run(wakeup + 60 - bench.model.cycle)
    for expected_port, reader in readers.items():
        sources = 1 if expected_port == 7 else 3
        cycles = [c for c in range(len(bench.trace)) for p in range(iq.PORTS)
                  if bench.trace[c]["iss_valid"][p] and bench.trace[c]["iss_payload"][p] == payload_of(reader)]
        assert len(cycles) == 1, (expected_port, cycles)
        assert bench.trace[cycles[0]]["iss_valid"][expected_port], (expected_port, cycles)
        assert wakeup + 2 <= cycles[0] <= issue_bound(offers, wakeup, sources), (expected_port, cycles)
    assert bench.issues(6) == [issued]


# Three-lane offers in every other block of eight cycles, and a stream of FDIVs behind an FMADD on
# port 5, each FDIV's notice putting its writeback on the FMADD's slot for the next select in which
# port 5 leads a three-lane hand-out. Tag 0x70 is never woken, so every other port keeps a bound
# demand of three.
def fmadd_behind_divides(offers, horizon=520):
    bench = Bench(reset_cycles=5)
    place_offers(bench, offers, 80, horizon)
    never = 0x70
    madds = [slot(MADD, [(never, False), (0x11 + 2 * i, True), (0x12 + 2 * i, True)], dest_tag=0x40 + i, rob=i)
             for i in range(4)]
    waiting_fmadd = slot(FMADD, [(never, False), (0x21, True), (0x22, True)], dest_tag=0x50, rob=8)
    fmadd = slot(FMADD, [(0x23, True), (0x24, True), (0x25, True)], dest_tag=0x51, rob=9)
    late_fmadds = [slot(FMADD, [(never, False), (0x26 + 2 * i, True), (0x27 + 2 * i, True)], dest_tag=0x52 + i,
                        rob=10 + i) for i in range(2)]
    divides = []

    def divide():
        value = slot(FDIV, [(0x30 + len(divides) % 64, True), (0x31, True)], dest_tag=0x80 + len(divides) % 64,
                     rob=len(divides) % 128)
        divides.append(value)
        return value

    bench.offer(config(iq.POLICY_FIRST_ONLY, [16] * 4), earliest=80)
    bench.offer(madds[0], earliest=83)
    bench.offer(madds[1], earliest=84)
    bench.offer(waiting_fmadd, earliest=85)
    bench.offer(fmadd, earliest=86)
    for cycle in range(87, 99):
        bench.offer(divide(), earliest=cycle)
    bench.offer(config(iq.POLICY_SECOND_ONLY, [16] * 4), earliest=99)
    bench.offer(madds[2], earliest=102)
    bench.offer(madds[3], earliest=103)
    bench.offer(late_fmadds[0], earliest=104)
    bench.offer(late_fmadds[1], earliest=105)
    bench.offer(config(iq.POLICY_FIRST_ONLY, [16] * 4), earliest=106)

    issued_divides = 0
    fmadd_issues = []
    while bench.model.cycle < horizon:
        bench.run(1)
        cycle = len(bench.trace) - 1
        outputs = bench.trace[cycle]
        for port in range(iq.PORTS):
            if not outputs["iss_valid"][port]:
                continue
            if outputs["iss_payload"][port] == payload_of(fmadd):
                fmadd_issues.append((cycle, port))
            elif (outputs["iss_payload"][port] >> 22) >> 12 == FDIV:
                assert port == 5, (cycle, port)
                issued_divides += 1
                bench.at(cycle + 2, notice=(2, 10))
        if len(divides) - issued_divides < 6 and len(bench.groups) == 0:
            for _ in range(4):
                bench.offer(divide(), earliest=cycle + 1)
    return bench, fmadd_issues


def test_fmadd_not_passed_for_good_by_divides():
    def offers(cycle):
        if cycle < 80:
            return ALL_LANES
        if cycle < 113:
            return 0
        return 0x0007 if (cycle - 113) // 8 % 2 else 0x0003
    bench, fmadd_issues = fmadd_behind_divides(offers)
    assert bench.taken_at[:19] == [80, 83, 84, 85, 86] + list(range(87, 99)) + [99, 102], bench.taken_at[:19]
    assert len(fmadd_issues) == 1, fmadd_issues
    issued, port = fmadd_issues[0]
    assert port == 5, port

    # passed at most four times, then granted within 64 cycles of the port's last grant and the
    # hand-outs of the lane bound
    before = [c for c in bench.issues(5) if c < issued]
    assert len(before) <= iq.PASS_LIMIT, before
    assert issued <= issue_bound(offers, before[-1] + 64, 3), (issued, before)
    assert issued == 191, issued


# COMMITTED TRACE

def test_committed_trace_replays():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with open(os.path.join(cases, "model_stimulus.hex")) as handle:
        stimulus = [int(line, 16) for line in handle]
    with open(os.path.join(cases, "model_expect.hex")) as handle:
        expect = [int(line, 16) for line in handle]
    assert len(stimulus) == len(expect) == 4000
    model = iq.DorrisIqModel(throttle_field=False)
    for cycle, line in enumerate(stimulus):
        outputs = iq.pack_expect(model.step(iq.unpack_stimulus(line)))
        assert outputs == expect[cycle], "cycle %d differs from model_expect.hex" % cycle


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print("PASS", test.__name__)
        except AssertionError as error:
            failures += 1
            line = traceback.extract_tb(error.__traceback__)[-1]
            print("FAIL %s line %d: %s %s" % (test.__name__, line.lineno, line.line, error))
    print("%d of %d passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
