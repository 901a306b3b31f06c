ENTRIES = 16
QUEUES = 4
PORTS = 8
SLOTS = 4
SOURCES = 3
WAKEUPS = 6
LANES = 16
CLASS_BUFFER_DEPTH = 8
CALENDAR_BITS = 64
RESET_HOLD_CYCLES = 64
PAYLOAD_BITS = 46
SLOT_BITS = 77
BUFFER_ACCEPT_LIMIT = 4
PASS_LIMIT = 4             # passes before a port keeps to age order

POLICY_LEAST_LOADED = 0
POLICY_ALTERNATING = 1
POLICY_FIRST_ONLY = 2
POLICY_SECOND_ONLY = 3

WAITING = "waiting"
HELD_FIRST = "held_first"
HELD_SECOND = "held_second"


# FIELD HELPERS

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def opcode_of(payload):
    return bits(payload, 22, 24)


def class_of(payload):
    return bits(opcode_of(payload), 23, 1)


def unpipelined_of(payload):
    return bits(opcode_of(payload), 22, 1) == 1


def latency_of(payload):
    return bits(opcode_of(payload), 20, 2) + 3


class Source:
    __slots__ = ("valid", "tag", "ready")

    def __init__(self, valid, tag, ready):
        self.valid = valid
        self.tag = tag
        self.ready = ready

    def copy(self):
        return Source(self.valid, self.tag, self.ready)


class MicroOp:
    __slots__ = ("sources", "payload", "klass", "unpipelined", "latency")

    def __init__(self, sources, payload):
        self.sources = sources
        self.payload = payload
        self.klass = class_of(payload)
        self.unpipelined = unpipelined_of(payload)
        self.latency = latency_of(payload)

    @classmethod
    def from_slot(cls, slot):
        sources = []
        for k in range(SOURCES):
            field = bits(slot, 46 + 10 * k, 10)
            sources.append(Source(bits(field, 9, 1) == 1, bits(field, 1, 8), bits(field, 0, 1) == 1))
        return cls(sources, bits(slot, 0, PAYLOAD_BITS))

    def snoop(self, wakeup_tags, kill_tag):
        for source in self.sources:
            if source.valid:
                kept = source.ready and source.tag != kill_tag
                source.ready = kept or source.tag in wakeup_tags

    def all_ready(self):
        return all(source.ready or not source.valid for source in self.sources)

    def sources_needed(self):
        needed = 0
        for k, source in enumerate(self.sources):
            if source.valid:
                needed = k + 1
        return needed

    def matches(self, tag):
        return any(source.valid and source.tag == tag for source in self.sources)


class ConfigPacket:
    __slots__ = ("policy", "limits", "throttle")

    def __init__(self, slot, entries, throttle_field):
        self.policy = bits(slot, 0, 2)
        self.limits = []
        for q in range(QUEUES):
            limit = bits(slot, 2 + 6 * q, 6)
            self.limits.append(min(max(limit, 1), entries))
        self.throttle = bits(slot, 26, 2) if throttle_field else 0


class Entry:
    __slots__ = ("uop", "state", "port", "age")

    def __init__(self, uop, port, age):
        self.uop = uop
        self.state = WAITING
        self.port = port
        self.age = age


class Calendar:
    __slots__ = ("slots", "awaiting", "busy_until")

    def __init__(self):
        self.slots = [0, 0]       # bit j of port k: a result of port k is due j cycles from now
        self.awaiting = False
        self.busy_until = 0       # absolute cycle


class DorrisIqModel:
    # Release 1.2 ignores bits 27:26 of a configuration packet. throttle_field=False models it.
    def __init__(self, entries=ENTRIES, throttle_field=True):
        self.entries_per_queue = entries
        self.throttle_field = throttle_field
        self.cycle = 0

        # RESET STAGES
        self.reset_first = False
        self.reset_second = False

        # INPUT REGISTERS
        self.wakeup_register = frozenset()
        self.kill_register = None
        self.notice_register = [None] * QUEUES
        self.offer_register = 0

        # LANE ARBITER
        self.rotation = 0
        self.budget = [[None] * SOURCES for _ in range(PORTS)]
        self.demand = [0] * PORTS
        self.bound_demand = [0] * PORTS

        # OUTPUT REGISTERS
        self.disp_ready = False
        self.iss_valid = [False] * PORTS
        self.iss_payload = [0] * PORTS
        self.iss_lane = [[(0, 0)] * SOURCES for _ in range(PORTS)]
        self.rfr_valid = [False] * LANES
        self.rfr_tag = [0] * LANES

        self.reset_control_state(hold_from=0)

    # RESET OF CONTROL STATE

    def reset_control_state(self, hold_from):
        n = self.entries_per_queue
        self.group = []
        self.buffers = [[], []]
        self.steer_register = [None] * QUEUES
        self.transport_register = [None] * QUEUES
        self.policy = POLICY_LEAST_LOADED
        self.limits = [n] * QUEUES
        self.throttle = 0
        self.throttle_wait = 0    # cycles after this one that disp_ready stays low
        self.pointer = [0, 2]
        self.count = [0] * QUEUES
        self.freed_last = [0] * QUEUES
        self.queues = [[None] * n for _ in range(QUEUES)]
        self.next_age = 0
        self.calendars = []
        for _ in range(QUEUES):
            calendar = Calendar()
            calendar.slots[1] = (1 << CALENDAR_BITS) - 1
            calendar.busy_until = hold_from + 1 + RESET_HOLD_CYCLES
            self.calendars.append(calendar)
        self.rotation = 0
        self.leading = [0] * 3    # leading port of offer classes 1, 2 and 3
        self.passes = [0] * PORTS

    # PORT VIEW

    def outputs(self):
        return {
            "disp_ready": self.disp_ready,
            "iss_valid": list(self.iss_valid),
            "iss_payload": [self.iss_payload[p] if self.iss_valid[p] else 0 for p in range(PORTS)],
            "iss_lane": [list(lanes) for lanes in self.iss_lane],
            "rfr_valid": list(self.rfr_valid),
            "rfr_tag": list(self.rfr_tag),
        }

    def step(self, inputs):
        outputs = self.outputs()
        cycle = self.cycle
        n = self.entries_per_queue
        wakeups = self.wakeup_register
        kill = self.kill_register
        throttle = self.throttle  # the D1 group's packets set T from the next cycle

        # SNOOP WAKEUPS AND KILL
        for item in self.group:
            if isinstance(item, MicroOp):
                item.snoop(wakeups, kill)
        for buffer in self.buffers:
            for uop in buffer:
                uop.snoop(wakeups, kill)
        for uop in self.steer_register + self.transport_register:
            if uop is not None:
                uop.snoop(wakeups, kill)
        for queue in self.queues:
            for entry in queue:
                if entry is not None:
                    entry.uop.snoop(wakeups, kill)

        # SELECT
        grants = [None] * PORTS
        for q in range(QUEUES):
            calendar = self.calendars[q]
            for k in range(2):
                port = 2 * q + k
                budget = sum(1 for lane in self.budget[port] if lane is not None)
                ready = []
                eligible = []
                for entry in self.queues[q]:
                    if entry is None or entry.state != WAITING or entry.port != k:
                        continue
                    uop = entry.uop
                    if not uop.all_ready():
                        continue
                    ready.append(entry)
                    if uop.sources_needed() > budget:
                        continue
                    if uop.unpipelined:
                        if calendar.awaiting or cycle + 1 < calendar.busy_until:
                            continue
                    elif (calendar.slots[k] >> (1 + uop.latency)) & 1:
                        continue
                    eligible.append(entry)
                # in guard only the oldest ready entry may be granted, and only when unmasked
                guard = self.passes[port] == PASS_LIMIT
                pool = ready if guard else eligible
                oldest = min(pool, key=lambda entry: entry.age) if pool else None
                grants[port] = oldest if oldest in eligible else None
                if grants[port] is not None:
                    if guard:
                        self.passes[port] = 0
                    elif len(eligible) < len(ready):
                        self.passes[port] += 1

        # PORT BINDING COUNTS BEFORE THIS CYCLE'S CHANGES
        waiting_per_port = []
        for q in range(QUEUES):
            counts = [0, 0]
            for entry in self.queues[q]:
                if entry is not None and entry.state == WAITING:
                    counts[entry.port] += 1
            waiting_per_port.append(counts)
        # LANE DEMAND FOR THE NEXT CYCLE'S HAND-OUT
        # occupied entries on their ports, the transport register's micro-op on the port it will be
        # bound to, and the steer register's micro-op on both ports, which bound demand leaves out
        demand = [0] * PORTS
        for q in range(QUEUES):
            for entry in self.queues[q]:
                if entry is not None:
                    port = 2 * q + entry.port
                    demand[port] = max(demand[port], entry.uop.sources_needed())
            uop = self.transport_register[q]
            if uop is not None:
                counts = waiting_per_port[q]
                port = 2 * q + (1 if uop.unpipelined or counts[1] < counts[0] else 0)
                demand[port] = max(demand[port], uop.sources_needed())
        bound_demand = list(demand)
        for q in range(QUEUES):
            uop = self.steer_register[q]
            if uop is not None:
                for port in (2 * q, 2 * q + 1):
                    demand[port] = max(demand[port], uop.sources_needed())
        free_index = []
        for q in range(QUEUES):
            free = [i for i in range(n) if self.queues[q][i] is None]
            free_index.append(free[0] if free else None)

        # HOLD AND FREE
        freed = [0] * QUEUES
        released = [False] * QUEUES
        for q in range(QUEUES):
            for i in range(n):
                entry = self.queues[q][i]
                if entry is None or entry.state == WAITING:
                    continue
                if kill is not None and entry.uop.matches(kill):
                    entry.state = WAITING
                    if entry.uop.unpipelined:
                        released[q] = True
                elif entry.state == HELD_FIRST:
                    entry.state = HELD_SECOND
                else:
                    self.queues[q][i] = None
                    freed[q] += 1
        for port, entry in enumerate(grants):
            if entry is not None:
                entry.state = HELD_FIRST

        # CALENDARS
        mask = (1 << CALENDAR_BITS) - 1
        for q in range(QUEUES):
            calendar = self.calendars[q]
            for k in range(2):
                slots = calendar.slots[k] >> 1
                entry = grants[2 * q + k]
                if entry is not None and not entry.uop.unpipelined:
                    slots |= 1 << entry.uop.latency
                calendar.slots[k] = slots
            if released[q]:
                calendar.awaiting = False
            notice = self.notice_register[q]
            if notice is not None:
                calendar.slots[1] |= 1 << (notice - 2)
                calendar.awaiting = False
                calendar.busy_until = max(calendar.busy_until, cycle - 1 + notice)
            entry = grants[2 * q + 1]
            if entry is not None and entry.uop.unpipelined:
                calendar.awaiting = True
            calendar.slots[0] &= mask
            calendar.slots[1] &= mask

        # ISSUE REGISTERS AND RAM READ
        iss_valid = [False] * PORTS
        iss_payload = list(self.iss_payload)
        iss_lane = [[(0, 0)] * SOURCES for _ in range(PORTS)]
        rfr_valid = [False] * LANES
        rfr_tag = [0] * LANES
        for port, entry in enumerate(grants):
            if entry is None:
                continue
            iss_valid[port] = True
            iss_payload[port] = entry.uop.payload
            for k, source in enumerate(entry.uop.sources):
                if source.valid:
                    lane = self.budget[port][k]
                    iss_lane[port][k] = (1, lane)
                    rfr_valid[lane] = True
                    rfr_tag[lane] = source.tag

        # ALLOCATION
        for q in range(QUEUES):
            uop = self.transport_register[q]
            if uop is None:
                continue
            index = free_index[q]
            assert index is not None, "queue %d has no free entry at allocation" % q
            if uop.unpipelined:
                port = 1
            else:
                counts = waiting_per_port[q]
                port = 0 if counts[0] <= counts[1] else 1
            self.queues[q][index] = Entry(uop, port, self.next_age)
            self.next_age += 1
        self.transport_register = list(self.steer_register)

        # STEERING
        steer = [None] * QUEUES
        steered = [0] * QUEUES
        new_buffers = []
        for klass in range(2):
            first = 2 * klass
            second = first + 1
            candidates = list(self.buffers[klass])
            candidates += [item for item in self.group if isinstance(item, MicroOp) and item.klass == klass]
            eligible = {q: self.count[q] < self.limits[q] for q in (first, second)}
            targets = []
            if candidates:
                target = None
                if self.policy == POLICY_LEAST_LOADED:
                    order = (first, second) if self.count[first] <= self.count[second] else (second, first)
                    target = next((q for q in order if eligible[q]), None)
                elif self.policy == POLICY_ALTERNATING:
                    named = self.pointer[klass]
                    other = first + second - named
                    target = named if eligible[named] else (other if eligible[other] else None)
                elif self.policy == POLICY_FIRST_ONLY:
                    target = first if eligible[first] else None
                else:
                    target = second if eligible[second] else None
                if target is not None:
                    targets.append(target)
                    other = first + second - target
                    allows_second = self.policy in (POLICY_LEAST_LOADED, POLICY_ALTERNATING)
                    if allows_second and len(candidates) > 1 and eligible[other]:
                        targets.append(other)
            for uop, q in zip(candidates, targets):
                steer[q] = uop
                steered[q] += 1
            if targets:
                self.pointer[klass] = first + second - targets[-1]
            remaining = candidates[len(targets):]
            assert len(remaining) <= CLASS_BUFFER_DEPTH, "class buffer %d overflows" % klass
            new_buffers.append(remaining)
        packets = [item for item in self.group if isinstance(item, ConfigPacket)]
        if packets:
            self.policy = packets[-1].policy
            self.limits = list(packets[-1].limits)
            self.throttle = packets[-1].throttle
        self.buffers = new_buffers
        self.steer_register = steer

        # DISPATCH COUNTS
        for q in range(QUEUES):
            self.count[q] += steered[q] - self.freed_last[q]
        self.freed_last = freed

        # LANE HAND-OUT FOR THE NEXT SELECT
        order = []
        for i in range(QUEUES):
            q = (self.rotation + i) % QUEUES
            order += [2 * q, 2 * q + 1]
        sequence = [(order[0], k) for k in range(SOURCES)] + [(order[1], k) for k in range(SOURCES)]
        for k in range(SOURCES):
            sequence += [(port, k) for port in order[2:]]
        sequence = [(port, k) for port, k in sequence if k < self.demand[port]]
        lanes = [lane for lane in range(LANES) if (self.offer_register >> lane) & 1]
        if lanes:
            klass = min(len(lanes), 3)
            leader = self.leading[klass - 1]
            first = [(leader, k) for k in range(self.bound_demand[leader])]
            sequence = first + [position for position in sequence if position not in first]
            self.leading[klass - 1] = (leader + 1) % PORTS
        budget = [[None] * SOURCES for _ in range(PORTS)]
        for (port, k), lane in zip(sequence, lanes):
            budget[port][k] = lane
        self.budget = budget
        self.demand = demand
        self.bound_demand = bound_demand
        self.rotation = (self.rotation + 1) % 4

        # DISPATCH PORT
        taken = bool(inputs["rst_n"]) and self.disp_ready and any(inputs["disp_valid"])
        group = []
        taken_per_class = [0, 0]
        if taken:
            for i in range(SLOTS):
                if not inputs["disp_valid"][i]:
                    continue
                slot = inputs["disp_uop"][i]
                if bits(slot, 76, 1):
                    group.append(ConfigPacket(slot, n, self.throttle_field))
                else:
                    uop = MicroOp.from_slot(slot)
                    group.append(uop)
                    taken_per_class[uop.klass] += 1
        self.group = group
        room = all(len(self.buffers[c]) + taken_per_class[c] <= BUFFER_ACCEPT_LIMIT for c in range(2))

        # THROTTLE WAIT
        if taken:
            self.throttle_wait = throttle
        elif self.throttle_wait:
            self.throttle_wait -= 1
        disp_ready = room and not self.throttle_wait and not self.reset_first and not self.reset_second

        # INPUT REGISTERS
        self.wakeup_register = frozenset(inputs["wk_tag"][w] for w in range(WAKEUPS) if inputs["wk_valid"][w])
        self.kill_register = inputs["kill_tag"] if inputs["kill_valid"] else None
        self.notice_register = [inputs["dvn_cycles"][q] if inputs["dvn_valid"][q] else None for q in range(QUEUES)]
        self.offer_register = inputs["rfg_avail"]

        # OUTPUT REGISTERS, CLEARED BY THE FIRST RESET STAGE
        if self.reset_first:
            disp_ready = False
            iss_valid = [False] * PORTS
            iss_lane = [[(0, 0)] * SOURCES for _ in range(PORTS)]
            rfr_valid = [False] * LANES
            rfr_tag = [0] * LANES
        self.disp_ready = disp_ready
        self.iss_valid = iss_valid
        self.iss_payload = iss_payload
        self.iss_lane = iss_lane
        self.rfr_valid = rfr_valid
        self.rfr_tag = rfr_tag

        # CONTROL STATE, CLEARED BY THE SECOND RESET STAGE
        if self.reset_second:
            self.reset_control_state(hold_from=cycle)
        self.reset_second = self.reset_first
        self.reset_first = not inputs["rst_n"]

        self.cycle += 1
        return outputs


# TRACE PACKING

STIMULUS_FIELDS = (
    ("rst_n", 1), ("disp_valid", 4), ("disp_uop", 308), ("rfg_avail", 16), ("wk_valid", 6),
    ("wk_tag", 48), ("dvn_valid", 4), ("dvn_cycles", 24), ("kill_valid", 1), ("kill_tag", 8),
)
STIMULUS_BITS = 420
EXPECT_BITS = 644


def pack_list(values, width):
    packed = 0
    for i, value in enumerate(values):
        packed |= (int(value) & ((1 << width) - 1)) << (width * i)
    return packed


def unpack_list(packed, count, width):
    return [bits(packed, width * i, width) for i in range(count)]


def pack_stimulus(inputs):
    fields = {
        "rst_n": int(inputs["rst_n"]),
        "disp_valid": pack_list(inputs["disp_valid"], 1),
        "disp_uop": pack_list(inputs["disp_uop"], SLOT_BITS),
        "rfg_avail": inputs["rfg_avail"],
        "wk_valid": pack_list(inputs["wk_valid"], 1),
        "wk_tag": pack_list(inputs["wk_tag"], 8),
        "dvn_valid": pack_list(inputs["dvn_valid"], 1),
        "dvn_cycles": pack_list(inputs["dvn_cycles"], 6),
        "kill_valid": int(inputs["kill_valid"]),
        "kill_tag": inputs["kill_tag"],
    }
    packed = 0
    for name, width in STIMULUS_FIELDS:
        packed = (packed << width) | fields[name]
    return packed


def unpack_stimulus(packed):
    fields = {}
    low = STIMULUS_BITS
    for name, width in STIMULUS_FIELDS:
        low -= width
        fields[name] = bits(packed, low, width)
    return {
        "rst_n": fields["rst_n"],
        "disp_valid": [v == 1 for v in unpack_list(fields["disp_valid"], SLOTS, 1)],
        "disp_uop": unpack_list(fields["disp_uop"], SLOTS, SLOT_BITS),
        "rfg_avail": fields["rfg_avail"],
        "wk_valid": [v == 1 for v in unpack_list(fields["wk_valid"], WAKEUPS, 1)],
        "wk_tag": unpack_list(fields["wk_tag"], WAKEUPS, 8),
        "dvn_valid": [v == 1 for v in unpack_list(fields["dvn_valid"], QUEUES, 1)],
        "dvn_cycles": unpack_list(fields["dvn_cycles"], QUEUES, 6),
        "kill_valid": fields["kill_valid"],
        "kill_tag": fields["kill_tag"],
    }


def pack_expect(outputs):
    lanes = []
    for port in range(PORTS):
        for valid, lane in outputs["iss_lane"][port]:
            lanes.append((valid << 4) | lane)
    packed = int(outputs["disp_ready"])
    packed = (packed << 8) | pack_list(outputs["iss_valid"], 1)
    packed = (packed << 120) | pack_list(lanes, 5)
    packed = (packed << 16) | pack_list(outputs["rfr_valid"], 1)
    packed = (packed << 128) | pack_list(outputs["rfr_tag"], 8)
    packed = (packed << 368) | pack_list(outputs["iss_payload"], PAYLOAD_BITS)
    return packed


def hex_line(value, width):
    return format(value, "0%dx" % ((width + 3) // 4))


def idle_inputs(rst_n=1):
    return {
        "rst_n": rst_n,
        "disp_valid": [False] * SLOTS,
        "disp_uop": [0] * SLOTS,
        "rfg_avail": 0,
        "wk_valid": [False] * WAKEUPS,
        "wk_tag": [0] * WAKEUPS,
        "dvn_valid": [False] * QUEUES,
        "dvn_cycles": [0] * QUEUES,
        "kill_valid": 0,
        "kill_tag": 0,
    }
