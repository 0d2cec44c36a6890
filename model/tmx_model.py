PORTS = 12
OUTPUTS = 8
CALENDAR_WORDS = 256
HISTORY_WORDS = 256
SWEEP_CYCLES = 256
CYCLE_MASK = (1 << 26) - 1
TIME_MASK = (1 << 32) - 1
COUNTER_MASK = (1 << 32) - 1
ID_VALUE = 0x544D5801

COLUMN_POINTER_RESET = PORTS - 1      # port 0 first after reset and ev_sync
LOGGER_POINTER_RESET = OUTPUTS - 1    # output 0 first after reset
READY_AFTER_SWEEP = SWEEP_CYCLES + 1  # first cycle with ev_ready high, counted from the flush
REFUSED_HOLDS_STAGE_3 = True          # a refused record leaves R3 at the end of c4

# OPEN TIMING CHOICES
# The specification leaves these free. The test of the case files checks that the cases
# come out the same under other values of these switches, of LOGGER_POINTER_RESET,
# READY_AFTER_SWEEP and REFUSED_HOLDS_STAGE_3. Fixed here without a switch:
# - records in the ports do not move and are not judged while hold is high
# - a swap request becomes pending first, so a swap follows it one cycle later
REQUEST_NEXT_HEAD_ON_POP = True       # the request register loads the next head in the pop cycle
APB_WRITE_DELAY = 16                  # cycles from the start of a timed APB write to its access


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack_entry(cycle_in_slot, fine, code, seq, port, merged):
    return (1 << 31) | (cycle_in_slot << 29) | (fine << 23) | (code << 15) | (seq << 7) | (port << 3) | (merged << 2)


def unpack_entry(entry):
    return {
        "valid": entry >> 31 & 1,
        "cycle_in_slot": entry >> 29 & 3,
        "fine": entry >> 23 & 0x3F,
        "code": entry >> 15 & 0xFF,
        "seq": entry >> 7 & 0xFF,
        "port": entry >> 3 & 0xF,
        "merged": entry >> 2 & 1,
    }


def merge_entry(word, cycle_in_slot, fine, code, seq, port):
    """Return (new word, outcome) for one insert; outcome is insert, merge or overflow."""
    entries = [word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFFF]

    # same cycle in slot
    for i in range(2):
        old = unpack_entry(entries[i])
        if old["valid"] and old["cycle_in_slot"] == cycle_in_slot:
            if fine < old["fine"]:
                entries[i] = pack_entry(cycle_in_slot, fine, code, seq, port, 1)
            else:
                entries[i] |= 1 << 2
            return entries[0] | entries[1] << 32, "merge"

    # first free entry
    for i in range(2):
        if not entries[i] >> 31 & 1:
            entries[i] = pack_entry(cycle_in_slot, fine, code, seq, port, 0)
            return entries[0] | entries[1] << 32, "insert"

    return word, "overflow"


def history_record(cycle, fine, code, seq, port, output, merged):
    return (cycle & CYCLE_MASK) | fine << 26 | code << 32 | seq << 40 | port << 48 | output << 52 | merged << 55


# CONFIGURATION

class Config:
    def __init__(self):
        self.lead = 17
        self.horizon = 1000
        self.dead = 64
        self.deskew = [0] * PORTS
        self.input_mask = [0] * OUTPUTS
        self.match_value = [0] * OUTPUTS
        self.match_mask = [0] * OUTPUTS
        self.offset = [0] * OUTPUTS

    def targets(self, port, code):
        result = 0
        for k in range(OUTPUTS):
            mask = self.match_mask[k]
            if self.input_mask[k] >> port & 1 and (code & mask) == (self.match_value[k] & mask):
                result |= 1 << k
        return result


# PORT

class Port:
    def __init__(self, index, stage_depth):
        self.index = index
        self.stage_depth = stage_depth
        self.capacity = stage_depth + 3
        self.ready = False
        self.accepted = 0
        self.refused = 0
        self.flags = 0
        self.flush()

    def flush(self):
        self.stage_1 = None                   # (time, code, seq)
        self.stage_2 = None                   # (deskewed time, code, seq)
        self.stage_3 = None                   # (time, code, seq, targets), targets 0 when refused
        self.fifo = []                        # [pending, (time, code, seq)]
        self.request = 0
        self.request_record = None
        self.grant_in = 0
        self.last = 0
        self.last_valid = False

    def occupancy(self):
        return (self.stage_1 is not None) + (self.stage_2 is not None) + (self.stage_3 is not None) + len(self.fifo)

    def judge(self, record, now, config):
        time, code, _ = record
        diff = signed((time >> 6) - now, 26)
        if diff < config.lead:
            return 0, 0
        if diff > config.horizon:
            return 0, 1
        if self.last_valid and signed(time - self.last, 32) < config.dead:
            return 0, 2
        targets = config.targets(self.index, code)
        if targets == 0:
            return 0, 3
        return targets, None

    def step(self, now, flush, hold, ready_hold, offer, grants, config, flags_clear):
        handshake = offer is not None and self.ready
        flag_set = 0

        if flush:
            self.flush()
            self.ready = not ready_hold
            self.flags &= ~flags_clear
            return handshake
        if hold:
            self.ready = not ready_hold
            self.flags &= ~flags_clear
            return handshake

        # grant return and pop
        pop = False
        if self.fifo:
            remaining = self.fifo[0][0] & ~self.grant_in
            pop = remaining == 0
        if pop:
            if REQUEST_NEXT_HEAD_ON_POP and len(self.fifo) > 1:
                next_request, next_record = self.fifo[1]
            else:
                next_request, next_record = 0, None
        elif self.fifo:
            next_request = self.fifo[0][0] & ~self.grant_in
            next_record = self.fifo[0][1]
            self.fifo[0][0] = next_request
        else:
            next_request, next_record = 0, None

        # elastic stages
        stage_3_leaves = False
        push = None
        if self.stage_3 is not None:
            if self.stage_3[3] == 0:
                stage_3_leaves = True
            elif len(self.fifo) - pop < self.stage_depth:
                stage_3_leaves = True
                push = self.stage_3
        stage_2_moves = self.stage_2 is not None and (self.stage_3 is None or stage_3_leaves)
        stage_1_moves = self.stage_1 is not None and (self.stage_2 is None or stage_2_moves)

        # judge
        accepted_time = None
        new_stage_3 = None if stage_3_leaves else self.stage_3
        if stage_2_moves:
            targets, reason = self.judge(self.stage_2, now, config)
            time, code, seq = self.stage_2
            new_stage_3 = (time, code, seq, targets)
            if reason is None:
                self.accepted = (self.accepted + 1) & COUNTER_MASK
                accepted_time = time
            else:
                self.refused = (self.refused + 1) & COUNTER_MASK
                flag_set = 1 << reason
        if not REFUSED_HOLDS_STAGE_3 and new_stage_3 is not None and new_stage_3[3] == 0:
            new_stage_3 = None

        new_stage_2 = self.stage_2 if not stage_2_moves else None
        if stage_1_moves:
            time, code, seq = self.stage_1
            new_stage_2 = ((time + self.deskew_fine(config)) & TIME_MASK, code, seq)

        new_stage_1 = self.stage_1 if not stage_1_moves else None
        if handshake:
            assert new_stage_1 is None, "handshake into an occupied input register"
            new_stage_1 = offer

        # staging FIFO
        if pop:
            self.fifo.pop(0)
        if push is not None:
            time, code, seq, targets = push
            self.fifo.append([targets, (time, code, seq)])
        assert len(self.fifo) <= self.stage_depth

        # last accepted time
        if accepted_time is not None:
            self.last = accepted_time
            self.last_valid = True
        elif self.last_valid and signed(((now & CYCLE_MASK) << 6) - self.last, 32) >= config.dead:
            self.last_valid = False

        self.stage_1 = new_stage_1
        self.stage_2 = new_stage_2
        self.stage_3 = new_stage_3
        self.request = next_request
        self.request_record = next_record
        self.grant_in = grants
        self.flags = (self.flags & ~flags_clear) | flag_set
        self.ready = not ready_hold and self.occupancy() < self.capacity
        return handshake

    def deskew_fine(self, config):
        return signed(config.deskew[self.index], 16)


# COLUMN

class Column:
    def __init__(self, index):
        self.index = index
        self.pointer = COLUMN_POINTER_RESET
        self.grant = None                     # port index, high for one cycle
        self.out = None                       # (record, port)

    def step(self, phase, flush, hold, requests):
        self.grant = None
        self.out = None
        if flush:
            self.pointer = COLUMN_POINTER_RESET
        if phase != 1 or flush or hold:
            return
        for i in range(1, PORTS + 1):
            port = (self.pointer + i) % PORTS
            request, record = requests[port]
            if request >> self.index & 1:
                self.grant = port
                self.out = (record, port)
                self.pointer = port
                return


# OUTPUT

class Output:
    def __init__(self, index):
        self.index = index
        self.calendar = [0] * CALENDAR_WORDS
        self.sent = 0
        self.window_drops = 0
        self.overflows = 0
        self.merges = 0
        self.flush()

    def flush(self):
        self.input = None                     # (record, port)
        self.address = None                   # (slot, cycle in slot, fine, code, seq, port)
        self.insert = None                    # (word address, word read, slot fields)
        self.prefetch = None
        self.schedule = {}                    # absolute cycle -> entry fields
        self.release = None

    def step(self, cycle, now, flush, hold, column_out, config):
        fired = None
        release = None

        # fire registers
        if cycle in self.schedule:
            entry = self.schedule.pop(cycle)
            fired = (cycle, self.index, entry["fine"], entry["code"])
            self.sent = (self.sent + 1) & COUNTER_MASK
            release = history_record(now, entry["fine"], entry["code"], entry["seq"], entry["port"], self.index,
                                     entry["merged"])

        # A trigger due in the cycle after ev_sync still fires in the flush cycle, and its
        # release is logged with the restarted now.
        if flush:
            self.flush()
            self.calendar = [0] * CALENDAR_WORDS
            self.release = release
            return fired
        self.release = release
        if hold:
            return fired

        phase = now & 3
        slot = now >> 2

        # insert read and window guard
        if self.address is not None:
            assert phase == 0
            target_slot, cycle_in_slot, fine, code, seq, port = self.address
            distance = signed(target_slot - slot, 24)
            if 2 <= distance <= 255:
                word_address = target_slot % CALENDAR_WORDS
                self.insert = (word_address, self.calendar[word_address], (cycle_in_slot, fine, code, seq, port))
            else:
                self.window_drops = (self.window_drops + 1) & COUNTER_MASK

        # prefetch of the next slot
        if phase == 1:
            self.prefetch = self.calendar[(slot + 1) % CALENDAR_WORDS]

        # merge and insert write, prefetch register
        if phase == 2:
            if self.insert is not None:
                word_address, word, fields = self.insert
                word, outcome = merge_entry(word, *fields)
                self.calendar[word_address] = word
                if outcome == "merge":
                    self.merges = (self.merges + 1) & COUNTER_MASK
                elif outcome == "overflow":
                    self.overflows = (self.overflows + 1) & COUNTER_MASK
                self.insert = None
            if self.prefetch is not None:
                for half in (self.prefetch & 0xFFFFFFFF, self.prefetch >> 32):
                    entry = unpack_entry(half)
                    if entry["valid"]:
                        self.schedule[cycle + 2 + entry["cycle_in_slot"]] = entry
                self.prefetch = None

        # clear of the next slot
        if phase == 3:
            self.calendar[(slot + 1) % CALENDAR_WORDS] = 0

        # target of the transported record
        self.address = None
        if self.input is not None:
            (time, code, seq), port = self.input
            target = (time + signed(config.offset[self.index], 16)) & TIME_MASK
            self.address = (target >> 8, target >> 6 & 3, target & 0x3F, code, seq, port)
        self.input = column_out
        return fired


# HISTORY

class History:
    def __init__(self):
        self.banks = [[0] * HISTORY_WORDS, [0] * HISTORY_WORDS]
        self.filling = 0
        self.fill_count = 0
        self.drain_count = 0
        self.released = True
        self.swap_pending = False
        self.pointer = LOGGER_POINTER_RESET
        self.missed = 0

    def step(self, releases, swap_request=False, release_request=False):
        swap = (self.fill_count == HISTORY_WORDS or self.swap_pending) and self.released
        blocked = self.fill_count == HISTORY_WORDS and not self.released

        # rotating priority
        offered = [k for k in range(OUTPUTS) if releases[k] is not None]
        taken = None
        if offered and not blocked:
            for i in range(1, OUTPUTS + 1):
                k = (self.pointer + i) % OUTPUTS
                if releases[k] is not None:
                    taken = k
                    break
        self.missed = (self.missed + len(offered) - (taken is not None)) & COUNTER_MASK
        if taken is not None:
            self.pointer = taken

        # swap or log
        if swap:
            self.drain_count = self.fill_count
            self.filling = 1 - self.filling
            self.fill_count = 0
            self.released = False
            self.swap_pending = False
            if taken is not None:
                self.banks[self.filling][0] = releases[taken]
                self.fill_count = 1
            return
        if taken is not None:
            self.banks[self.filling][self.fill_count] = releases[taken]
            self.fill_count += 1
        if swap_request:
            self.swap_pending = True
        if release_request:
            self.released = True

    def status(self):
        return (self.fill_count | self.drain_count << 9 | int(self.released) << 18 | int(self.swap_pending) << 19
                | self.filling << 20)

    def window(self):
        return self.banks[1 - self.filling]


# EVENT SOURCES

class QueueSource:
    """Events of a case, presented per port in order from their stated cycle."""

    def __init__(self, events):
        self.queues = [[] for _ in range(PORTS)]
        for event in events:
            self.queues[event["port"]].append(event)

    def offer(self, port, cycle, now):
        queue = self.queues[port]
        if queue and queue[0]["cycle"] <= cycle:
            return queue.pop(0)
        return None


class WorkloadSource:
    """Keeps every port busy with events whose times never collide on an output.

    Times bound for one output are at least two cycles apart, so no slot takes a third
    entry, and each lies far enough ahead to pass the window guard after any queueing.
    """

    def __init__(self, pattern, lead=400, spacing=2, start=None):
        self.pattern = pattern
        self.start = READY_AFTER_SWEEP if start is None else start
        self.lead = lead
        self.spacing = spacing
        self.group_last = {}
        self.port_last = [-1] * PORTS
        self.count = [0] * PORTS
        self.presented = []

    def output_of(self, port):
        if self.pattern == "port_mod_8":
            return port % OUTPUTS
        if self.pattern == "rotate":
            return (port + self.count[port]) % OUTPUTS
        return None

    def offer(self, port, cycle, now):
        if cycle < self.start:
            return None
        output = self.output_of(port)
        group = "all" if output is None else output
        time_cycle = max(now + self.lead, self.group_last.get(group, -self.spacing) + self.spacing,
                         self.port_last[port] + 1)
        self.group_last[group] = time_cycle
        self.port_last[port] = time_cycle
        code = 0 if output is None else output
        seq = self.count[port] & 0xFF
        self.count[port] += 1
        event = {"cycle": cycle, "port": port, "time": (time_cycle << 6) & TIME_MASK, "code": code, "seq": seq}
        self.presented.append(event)
        return event


# TOP

class TriggerMatrix:
    def __init__(self, stage_depth=2):
        assert 1 <= stage_depth <= 3
        self.stage_depth = stage_depth
        self.config = Config()
        self.ports = [Port(p, stage_depth) for p in range(PORTS)]
        self.columns = [Column(k) for k in range(OUTPUTS)]
        self.outputs = [Output(k) for k in range(OUTPUTS)]
        self.history = History()
        self.flags_clear = [0] * PORTS
        self.swap_request = False
        self.release_request = False
        self.base = 0
        self.cycle = -1

        # ready since the sweep after the main reset
        for port in self.ports:
            port.ready = True

    # REGISTERS

    def write(self, address, data):
        config = self.config
        if address == 0x008:
            config.lead = data & 0xFFFF
        elif address == 0x00C:
            config.horizon = data & 0xFFFF
        elif address == 0x010:
            config.dead = data & 0xFFFF
        elif address == 0x024:
            self.swap_request = bool(data & 1)
            self.release_request = bool(data & 2)
        elif 0x100 <= address < 0x100 + 0x10 * PORTS:
            port, field = divmod(address - 0x100, 0x10)
            if field == 0x0:
                config.deskew[port] = data & 0xFFFF
            elif field == 0xC:
                self.flags_clear[port] = data & 0xF
        elif 0x200 <= address < 0x200 + 0x20 * OUTPUTS:
            output, field = divmod(address - 0x200, 0x20)
            if field == 0x0:
                config.input_mask[output] = data & 0xFFF
            elif field == 0x4:
                config.match_value[output] = data & 0xFF
                config.match_mask[output] = data >> 8 & 0xFF
            elif field == 0x8:
                config.offset[output] = data & 0xFFFF

    def read(self, address):
        config = self.config
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return int(self.base <= self.cycle < self.base + SWEEP_CYCLES)
        if address == 0x008:
            return config.lead
        if address == 0x00C:
            return config.horizon
        if address == 0x010:
            return config.dead
        if address == 0x020:
            return self.history.status()
        if address == 0x028:
            return self.history.missed
        if 0x100 <= address < 0x100 + 0x10 * PORTS:
            port, field = divmod(address - 0x100, 0x10)
            unit = self.ports[port]
            return [config.deskew[port], unit.accepted, unit.refused, unit.flags][field // 4] if field % 4 == 0 else 0
        if 0x200 <= address < 0x200 + 0x20 * OUTPUTS:
            output, field = divmod(address - 0x200, 0x20)
            unit = self.outputs[output]
            values = {0x0: config.input_mask[output],
                      0x4: config.match_value[output] | config.match_mask[output] << 8,
                      0x8: config.offset[output],
                      0xC: unit.sent,
                      0x10: unit.window_drops,
                      0x14: unit.overflows,
                      0x18: unit.merges}
            return values.get(field, 0)
        if 0x800 <= address < 0x1000:
            word = self.history.window()[(address - 0x800) >> 3]
            return word >> 32 if address & 4 else word & 0xFFFFFFFF
        return 0

    # CYCLE

    def step(self, cycle, source, sync_cycles):
        self.cycle = cycle
        now = (cycle - self.base) & CYCLE_MASK
        flush = cycle == self.base
        hold = self.base <= cycle < self.base + SWEEP_CYCLES
        ready_hold = self.base <= cycle < self.base + READY_AFTER_SWEEP - 1
        phase = now & 3

        # register outputs seen by other units
        grants = [column.grant for column in self.columns]
        column_outs = [column.out for column in self.columns]
        requests = [(port.request, port.request_record) for port in self.ports]
        releases = [output.release for output in self.outputs]
        flags_clear = self.flags_clear
        self.flags_clear = [0] * PORTS
        swap_request, release_request = self.swap_request, self.release_request
        self.swap_request = self.release_request = False

        self.history.step(releases, swap_request, release_request)

        fired = []
        for k, output in enumerate(self.outputs):
            trigger = output.step(cycle, now, flush, hold, column_outs[k], self.config)
            if trigger is not None:
                fired.append(trigger)

        handshakes = []
        for p, port in enumerate(self.ports):
            offer = source.offer(p, cycle, now) if self.pending[p] is None else None
            if offer is not None:
                self.pending[p] = offer
            grant_bits = sum(1 << k for k in range(OUTPUTS) if grants[k] == p)
            event = self.pending[p]
            record = None if event is None else (event["time"] & TIME_MASK, event["code"] & 0xFF, event["seq"] & 0xFF)
            if port.step(now, flush, hold, ready_hold, record, grant_bits, self.config, flags_clear[p]):
                handshakes.append((p, event))
                self.pending[p] = None

        for column in self.columns:
            column.step(phase, flush, hold, requests)

        if cycle in sync_cycles:
            self.base = cycle + 1
        return handshakes, fired

    def run(self, source, end, sync_cycles=(), timed_writes=()):
        """Run cycles 0..end after the bench's ev_sync; return handshakes and triggers."""
        self.base = 0
        self.pending = [None] * PORTS
        sync_cycles = set(sync_cycles)
        writes = {}
        for cycle, address, data in timed_writes:
            writes.setdefault(cycle + APB_WRITE_DELAY, []).append((address, data))
        handshakes = []
        triggers = []
        self.sync_probe = {}
        for cycle in range(end + 1):
            if cycle in sync_cycles:
                self.sync_probe[cycle] = [(p.stage_1, p.stage_2, p.stage_3, len(p.fifo)) for p in self.ports]
            cycle_handshakes, fired = self.step(cycle, source, sync_cycles)
            handshakes.extend((p, event, cycle) for p, event in cycle_handshakes)
            triggers.extend(fired)
            for address, data in writes.get(cycle, ()):
                self.write(address, data)
        self.pending_at_end = [event for event in self.pending if event is not None]
        return handshakes, triggers

    def settle(self):
        """Apply the pulses of writes made before the bench's ev_sync."""
        self.history.step([None] * OUTPUTS, self.swap_request, self.release_request)
        self.swap_request = self.release_request = False
        for port, clear in zip(self.ports, self.flags_clear):
            port.flags &= ~clear
        self.flags_clear = [0] * PORTS

    def end_of_case_swap(self):
        """The bench's closing swap request, followed by idle cycles."""
        self.history.step([None] * OUTPUTS, swap_request=True)
        for _ in range(4):
            self.history.step([None] * OUTPUTS)


# CASE FILES

def parse_stim(text):
    stimulus = {"writes": [], "events": [], "syncs": [], "timed_writes": [], "end": None}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "W":
            stimulus["writes"].append((int(fields[1], 16), int(fields[2], 16)))
        elif kind == "A":
            stimulus["timed_writes"].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        elif kind == "E":
            stimulus["events"].append({"cycle": int(fields[1]), "port": int(fields[2]), "time": int(fields[3], 16),
                                       "code": int(fields[4], 16), "seq": int(fields[5], 16)})
        elif kind == "S":
            stimulus["syncs"].append(int(fields[1]))
        elif kind == "END":
            stimulus["end"] = int(fields[1])
        else:
            raise ValueError("unknown stimulus line: " + line)
    if stimulus["end"] is None:
        raise ValueError("stimulus has no END line")
    return stimulus


REPORTED_REGISTERS = (
    [0x000, 0x004, 0x008, 0x00C, 0x010, 0x018, 0x020, 0x024, 0x028]
    + [0x100 + 0x10 * p + field for p in range(PORTS) for field in (0x0, 0x4, 0x8, 0xC)]
    + [0x200 + 0x20 * k + field for k in range(OUTPUTS) for field in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14, 0x18)]
)


def simulate(stimulus, stage_depth=2):
    """Run one case; return the model and the expected items."""
    model = TriggerMatrix(stage_depth)
    for address, data in stimulus["writes"]:
        model.write(address, data)
    model.settle()
    handshakes, triggers = model.run(QueueSource(stimulus["events"]), stimulus["end"], stimulus["syncs"],
                                     stimulus["timed_writes"])

    # handshakes in stimulus order per port
    order = {id(event): i for i, event in enumerate(stimulus["events"])}
    handshake_lines = sorted(((p, order[id(event)], cycle) for p, event, cycle in handshakes))
    registers = [(address, model.read(address)) for address in REPORTED_REGISTERS]
    model.end_of_case_swap()
    window = model.history.window()[:model.history.drain_count]
    return model, {
        "handshakes": [(p, cycle) for p, _, cycle in handshake_lines],
        "triggers": sorted(triggers),
        "registers": registers,
        "window": list(enumerate(window)),
        "unfinished": model.pending_at_end,
    }


def expect_text(expected):
    lines = []
    for port, cycle in expected["handshakes"]:
        lines.append("H %d %d" % (port, cycle))
    for cycle, output, fine, code in expected["triggers"]:
        lines.append("T %d %d %d %d" % (cycle, output, fine, code))
    for address, value in expected["registers"]:
        lines.append("R %03x %08x" % (address, value))
    for index, word in expected["window"]:
        lines.append("M %d %016x" % (index, word))
    return "\n".join(lines) + "\n"


# THROUGHPUT

def throughput(stage_depth, pattern, warmup=2048, slots=1024):
    """Fired triggers per 1,000 cycles over whole slots in steady state, with every port busy.

    Patterns: port_mod_8 (port p to output p mod 8), broadcast (every record to all
    outputs) and rotate (port p's j-th record to output (p + j) mod 8).
    """
    model = TriggerMatrix(stage_depth)
    for k in range(OUTPUTS):
        if pattern == "port_mod_8":
            model.write(0x200 + 0x20 * k, sum(1 << p for p in range(PORTS) if p % OUTPUTS == k))
        else:
            model.write(0x200 + 0x20 * k, (1 << PORTS) - 1)
        if pattern == "rotate":
            model.write(0x204 + 0x20 * k, k | 0xFF << 8)
    source = WorkloadSource(pattern)
    first = SWEEP_CYCLES + warmup
    last = first + 4 * slots
    _, triggers = model.run(source, last)
    fired = sum(1 for cycle, _, _, _ in triggers if first <= cycle < last)
    losses = sum(o.window_drops + o.overflows + o.merges for o in model.outputs)
    refusals = sum(p.refused for p in model.ports)
    return {"triggers_per_kcycle": fired * 1000.0 / (last - first), "losses": losses, "refusals": refusals}


def main():
    for depth in (1, 2, 3):
        for pattern in ("port_mod_8", "broadcast", "rotate"):
            result = throughput(depth, pattern)
            print("STAGE_DEPTH %d %-10s triggers_per_kcycle %.1f losses %d refusals %d"
                  % (depth, pattern, result["triggers_per_kcycle"], result["losses"], result["refusals"]))


if __name__ == "__main__":
    main()
