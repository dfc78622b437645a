#!/usr/bin/env python3
import argparse
import collections
import random
import sys

import secded
from command_path import CommandPath

STOPS = 8
RINGS = 4
LINE_BEATS = 8
BEAT_BYTES = 16
RING_LIMIT = 3
WAIT_LIMIT = 31
RECEIVING_WINDOW = 32


class ModelError(Exception):
    pass


def route(source, dest):
    """Return (direction, hops); direction 0 is cw, 1 is ccw."""
    distance = (dest - source) % STOPS
    if 1 <= distance <= 3:
        return 0, distance
    if 5 <= distance <= 7:
        return 1, STOPS - distance
    if distance == 4:
        return source & 1, 4
    raise ModelError(f"line from stop {source} to itself")


def segment_mask(source, direction, hops):
    step = 1 if direction == 0 else -1
    mask = 0
    for hop in range(hops):
        mask |= 1 << ((source + step * hop) % STOPS)
    return mask


def ring_direction(ring):
    return ring >> 1


class Line:
    __slots__ = ("ident", "source", "dest", "sequence", "tag", "data", "direction", "hops",
                 "grant_cycle", "ring", "request_cycle")

    def __init__(self, ident, source, dest, sequence, tag, data):
        self.ident = ident
        self.source = source
        self.dest = dest
        self.sequence = sequence
        self.tag = tag
        self.data = data
        self.direction, self.hops = route(source, dest)
        self.grant_cycle = None
        self.ring = None
        self.request_cycle = None


class Word:
    __slots__ = ("line", "beat", "dest", "covered", "check")

    def __init__(self, line, beat, covered, check):
        self.line = line
        self.beat = beat
        self.dest = line.dest
        self.covered = covered
        self.check = check


# TRAFFIC

class Traffic:
    """Element behaviour at every stop: destinations, tx valid and rx ready."""

    def __init__(self, seed=1, stagger=0):
        self.random = random.Random(seed)
        self.start = [self.random.randrange(stagger) if stagger else 0 for _ in range(STOPS)]

    def next_dest(self, stop, count):
        return None

    def tx_valid(self, stop, cycle):
        return cycle >= self.start[stop]

    def rx_ready(self, stop, cycle):
        return True


class Nearest(Traffic):
    def next_dest(self, stop, count):
        return (stop + (1 if count % 2 == 0 else -1)) % STOPS


class Peak(Traffic):
    # A ring carries 3 + 3 + 2 hops, which fills its eight segments with three transfers.
    distances = (3, 5, 2, 6)

    def next_dest(self, stop, count):
        return (stop + self.distances[(count + stop) % len(self.distances)]) % STOPS


class RandomTraffic(Traffic):
    def __init__(self, seed=1, stall=0.0, stagger=0):
        super().__init__(seed, stagger)
        self.stall = stall

    def next_dest(self, stop, count):
        return (stop + self.random.randint(1, STOPS - 1)) % STOPS

    def rx_ready(self, stop, cycle):
        return self.random.random() >= self.stall


class Scripted(Traffic):
    """Fixed destination lists per stop."""

    def __init__(self, plan, seed=1, repeat=False):
        super().__init__(seed)
        self.plan = plan
        self.repeat = repeat

    def next_dest(self, stop, count):
        dests = self.plan.get(stop)
        if not dests:
            return None
        if self.repeat:
            return dests[count % len(dests)]
        return dests[count] if count < len(dests) else None


# BUFFER POLICY

POLICIES = ("swap", "element_first", "reserve2", "spare", "waiting")


def choose_free(policy, view):
    """Decide for one free buffer: 'recv', 'send' or None (stays free)."""
    lb = view["buffers"]
    recv = view["recv"]
    send = view["send"]
    needs = view["needs"]
    open_slot = view["open_slot"] and send < lb - 1
    if recv < 1 or policy == "greedy" and recv < lb:
        return "recv"
    if policy == "swap":
        origin = view["origin"]
        spare = view["credited_before"] < max(1, lb - 2)
        if spare and origin == "send" and view["receiving"] and recv < min(2, lb - 1):
            return "recv"
        if open_slot and (origin == "send" or recv >= lb - 2):
            return "send"
        if spare and recv < lb - 1 and (view["receiving"] or origin == "recv"):
            return "recv"
        return "send" if open_slot else None
    if policy == "reserve2" and recv < min(2, lb - 1):
        return "recv"
    if policy == "spare" and view["idle_credits"] == 0 and recv < lb - 1:
        return "recv"
    if policy == "waiting" and view["waiting"] > 0 and recv < lb - 1:
        return "recv"
    if needs and open_slot:
        return "send"
    if recv < lb - 1:
        return "recv"
    if open_slot:
        return "send"
    return None


# TILE

class Tile:
    def __init__(self, system, stop):
        self.system = system
        self.stop = stop
        lb = system.buffers
        self.state = ["free"] * lb                 # free, send, recv
        self.rows = [[None] * LINE_BEATS for _ in range(lb)]
        self.unread = [[False] * LINE_BEATS for _ in range(lb)]
        self.read_cycle = [[-1] * LINE_BEATS for _ in range(lb)]
        self.send_lines = [[] for _ in range(lb)]   # lines held for sending, oldest first
        self.going = [None] * lb                    # line being read out
        self.recv_line = [None] * lb
        self.recv_phase = [None] * lb               # credit, fill
        self.arrived = [0] * lb
        self.drained = [0] * lb

        # element tx side
        self.element_count = 0
        self.element_line = None
        self.element_beat = 0
        self.valid_reg = False
        self.tx_ready = False
        self.current_buffer = None                  # buffer of the line being accepted
        self.next_buffer = None                     # buffer allocated for the following line
        self.claim_held = False                     # a buffer given and its beat 0 not yet written
        self.accepted = 0                           # beats of the current line accepted so far
        self.input_reg = None
        self.requested = collections.deque()

        # spine registers
        self.req_out = None
        self.credit_out = 0
        self.grant_reg = None
        self.inject_reg = [None] * RINGS
        self.inject_armed = None

        # rx side
        self.ring_buffer = [None] * RINGS
        self.drain_queue = collections.deque()
        self.out_reg = None
        self.free_seen = [True] * lb
        self.last_role = ["free"] * lb
        self.last_arrival = -RECEIVING_WINDOW - 1

    # COUNTS

    def counts(self):
        send = sum(1 for state in self.state if state == "send")
        recv = sum(1 for state in self.state if state == "recv")
        idle = sum(1 for index in range(len(self.state))
                   if self.state[index] == "recv" and self.recv_phase[index] == "credit")
        waiting = len(self.requested)
        return send, recv, idle, waiting

    def element_slot(self):
        if self.current_buffer is None:
            return "current"
        if self.next_buffer is None:
            return "next"
        return None

    def element_needs(self):
        slot = self.element_slot()
        if slot == "current":
            return self.valid_reg
        if slot == "next":
            # The next line's buffer must be in place while beat 7 may be accepted,
            # because the tile sees elem_tx_valid only through a register.
            return self.accepted >= LINE_BEATS - 1
        return False

    def assign_element(self, buffer):
        self.claim_held = True
        if self.current_buffer is None:
            self.current_buffer = buffer
        else:
            self.next_buffer = buffer

    # CYCLE

    def step(self, cycle, grant_in, arrivals):
        system = self.system
        lb = system.buffers
        needs = self.element_needs()
        known_accepted = self.accepted
        open_slot = not self.claim_held
        credited_before = sum(1 for phase in self.recv_phase if phase == "credit")
        set_aside = None
        give = None
        refill_candidates = []

        # grant seen from the tile register: oldest requested line starts
        if self.grant_reg is not None:
            ring, ident = self.grant_reg
            if not self.requested:
                raise ModelError(f"stop {self.stop}: grant with no requested line at cycle {cycle}")
            line = self.requested.popleft()
            if line.ident != ident:
                raise ModelError(f"stop {self.stop}: grant for line {ident} but oldest requested is "
                                 f"line {line.ident} at cycle {cycle}")
            if ring_direction(ring) != line.direction:
                raise ModelError(f"stop {self.stop}: grant on ring {ring} against direction of line {ident}")
            line.grant_cycle = cycle - 2
            line.ring = ring
            system.grant_waits[self.stop].append(line.grant_cycle - line.request_cycle)
            buffer = self.buffer_of(line)
            self.going[buffer] = line
            self.send_lines[buffer].remove(line)
        self.grant_reg = grant_in

        # send buffers already going may refill with the element's next line
        for buffer in range(lb):
            if (self.going[buffer] is not None and self.state[buffer] == "send" and not self.send_lines[buffer]
                    and buffer not in (self.current_buffer, self.next_buffer)):
                refill_candidates.append(buffer)

        # row reads into the inject registers (end of cycle)
        inject_next = [None] * RINGS
        for buffer in range(lb):
            line = self.going[buffer]
            if line is None:
                continue
            beat = cycle - (line.grant_cycle + 2)
            if not 0 <= beat < LINE_BEATS:
                continue
            word = self.rows[buffer][beat]
            if word is None or word.line is not line or word.beat != beat or not self.unread[buffer][beat]:
                raise ModelError(f"stop {self.stop}: buffer {buffer} row {beat} does not hold line {line.ident}")
            self.unread[buffer][beat] = False
            self.read_cycle[buffer][beat] = cycle
            if self.inject_armed is not None:
                word = self.corrupt(word)
            if inject_next[line.ring] is not None:
                raise ModelError(f"stop {self.stop}: two beats for ring {line.ring} in one cycle")
            inject_next[line.ring] = word
            if beat == LINE_BEATS - 1:
                self.going[buffer] = None
                if buffer in refill_candidates:
                    refill_candidates.remove(buffer)
                if self.state[buffer] == "send" and not self.send_lines[buffer] \
                        and buffer not in (self.current_buffer, self.next_buffer):
                    self.state[buffer] = "free"
        self.inject_reg = inject_next

        # drain towards the element
        delivered = None
        if self.out_reg is not None and system.traffic.rx_ready(self.stop, cycle):
            delivered = self.out_reg
            self.out_reg = None
        if self.out_reg is None and self.drain_queue:
            buffer = self.drain_queue[0]
            beat = self.drained[buffer]
            if self.arrived[buffer] > beat:
                word = self.rows[buffer][beat]
                self.rows[buffer][beat] = None
                self.out_reg = word
                self.drained[buffer] = beat + 1
                if beat == LINE_BEATS - 1:
                    self.drain_queue.popleft()
                    self.state[buffer] = "free"
                    self.recv_line[buffer] = None
                    self.recv_phase[buffer] = None
        if delivered is not None:
            system.deliver(self.stop, delivered, cycle)

        # arrivals, ring order
        for ring in range(RINGS):
            word = arrivals[ring]
            if word is None:
                continue
            if word.beat == 0:
                buffer = next((index for index in range(lb)
                               if self.state[index] == "recv" and self.recv_phase[index] == "credit"), None)
                if buffer is None:
                    raise ModelError(f"stop {self.stop}: line {word.line.ident} arrived with no credited buffer "
                                     f"at cycle {cycle}")
                self.recv_phase[buffer] = "fill"
                self.last_arrival = cycle
                self.recv_line[buffer] = word.line
                self.arrived[buffer] = 0
                self.drained[buffer] = 0
                self.ring_buffer[ring] = buffer
                self.drain_queue.append(buffer)
            buffer = self.ring_buffer[ring]
            if buffer is None or self.recv_line[buffer] is not word.line or self.arrived[buffer] != word.beat:
                raise ModelError(f"stop {self.stop}: ring {ring} beat {word.beat} of line {word.line.ident} "
                                 f"out of sequence at cycle {cycle}")
            if self.unread[buffer][word.beat] or self.read_cycle[buffer][word.beat] >= cycle:
                raise ModelError(f"stop {self.stop}: line {word.line.ident} lands on an unread row")
            self.rows[buffer][word.beat] = word
            self.arrived[buffer] = word.beat + 1
            if word.beat == LINE_BEATS - 1:
                self.ring_buffer[ring] = None

        # input register into its buffer row (end of cycle)
        self.req_out = None
        if self.input_reg is not None:
            buffer, word = self.input_reg
            if self.unread[buffer][word.beat] or self.read_cycle[buffer][word.beat] >= cycle:
                raise ModelError(f"stop {self.stop}: row {word.beat} of buffer {buffer} rewritten before read")
            self.rows[buffer][word.beat] = word
            self.unread[buffer][word.beat] = True
            if word.beat == 0:
                self.claim_held = False
            if word.beat == LINE_BEATS - 1:
                self.requested.append(word.line)
                word.line.request_cycle = cycle + 1
                self.req_out = (word.line.dest, word.line.ident)
                system.requested_lines += 1

        # element handshake on elem_tx
        accepted = None
        valid = self.element_valid(cycle)
        if valid and self.tx_ready:
            line = self.element_line
            beat = self.element_beat
            buffer = self.current_buffer
            if beat == 0:
                self.send_lines[buffer].append(line)
                self.state[buffer] = "send"
            covered = secded.pack(line.data[beat], line.tag, line.dest, beat == 0, beat == LINE_BEATS - 1)
            accepted = (buffer, Word(line, beat, covered, secded.encode(covered)))
            self.element_beat += 1
            self.accepted += 1
            if self.element_beat == LINE_BEATS:
                self.element_line = None
                self.element_beat = 0
                self.accepted = 0
                self.current_buffer = self.next_buffer
                self.next_buffer = None
        self.input_reg = accepted
        self.valid_reg = valid

        # free buffers and refills
        self.credit_out = 0
        send, recv, idle, waiting = self.counts()
        view = {"buffers": lb, "send": send, "recv": recv, "idle_credits": idle,
                "waiting": waiting, "needs": needs, "open_slot": open_slot,
                "credited_before": credited_before,
                "receiving": cycle - self.last_arrival <= RECEIVING_WINDOW}
        for buffer in refill_candidates:
            trial = dict(view, send=view["send"] - 1, origin="send")
            decision = choose_free(system.policy, trial)
            if decision == "send" and give is None:
                give = buffer
            elif decision == "recv" and system.early_credit and set_aside is None:
                set_aside = buffer
                view = dict(view, send=view["send"] - 1, recv=view["recv"] + 1)
        for buffer in range(lb):
            if self.state[buffer] != "free" or buffer == give:
                continue
            if self.was_free(buffer):
                decision = choose_free(system.policy, dict(view, origin=self.last_role[buffer]))
                if decision == "recv" and set_aside is None:
                    set_aside = buffer
                    view = dict(view, recv=view["recv"] + 1)
                elif decision == "send" and give is None:
                    give = buffer
                    view = dict(view, send=view["send"] + 1, needs=False, open_slot=False)
        for buffer in range(lb):
            if self.state[buffer] != "free":
                self.last_role[buffer] = self.state[buffer]
        if set_aside is not None:
            self.state[set_aside] = "recv"
            self.recv_phase[set_aside] = "credit"
            self.credit_out = 1
        if give is not None:
            if self.state[give] == "free":
                self.state[give] = "send"
            self.assign_element(give)

        # registered ready for the next cycle
        self.tx_ready = self.ready_next(known_accepted)
        self.free_seen = [state == "free" for state in self.state]

    def was_free(self, buffer):
        return self.system.same_cycle_reuse or self.free_seen[buffer]

    def ready_next(self, known_accepted):
        if self.current_buffer is None:
            return False
        if known_accepted == LINE_BEATS - 1 and self.accepted == LINE_BEATS - 1 and self.tx_ready:
            # Beat 7 may have been taken in this cycle, which the tile learns only from
            # its input register, so ready also needs the following line's buffer.
            return self.next_buffer is not None
        return True

    def finished(self):
        return self.element_line is None and \
            self.system.traffic.next_dest(self.stop, self.element_count) is None

    def element_valid(self, cycle):
        traffic = self.system.traffic
        if self.element_line is None:
            dest = traffic.next_dest(self.stop, self.element_count)
            if dest is None:
                return False
            self.element_line = self.system.new_line(self.stop, dest)
            self.element_count += 1
            self.element_beat = 0
        if self.element_beat == 0 and not traffic.tx_valid(self.stop, cycle):
            return False
        return True

    def buffer_of(self, line):
        for buffer in range(len(self.state)):
            if line in self.send_lines[buffer]:
                return buffer
        raise ModelError(f"line {line.ident} is in no send buffer")

    def corrupt(self, word):
        bit_a, bit_b, double = self.inject_armed
        self.inject_armed = None
        covered, check = secded.flip_word_bit(word.covered, word.check, bit_a)
        if double:
            covered, check = secded.flip_word_bit(covered, check, bit_b)
        damaged = Word(word.line, word.beat, covered, check)
        return damaged


# ARBITER

class Arbiter:
    def __init__(self, system):
        self.system = system
        self.queue = [collections.deque() for _ in range(STOPS)]
        self.req_in = [None] * STOPS
        self.credit_in = [0] * STOPS
        self.credit_count = [0] * STOPS
        self.loop_reg = None
        self.round_robin = 0
        self.ring_slots = [[] for _ in range(RINGS)]   # (mask, last held cycle)
        self.grant_out = [None] * STOPS
        self.credit_order = [0] * STOPS                 # per destination, the stop its order starts from
        self.wait_count = [0] * STOPS
        self.urgent = None
        self.urgency_pointer = 0
        self.urgent_events = 0
        self.grants = 0
        self.head_since = [None] * STOPS                # (line, cycle it reached the queue head)
        self.granted = []                               # (cycle, source, dest, head cycle)

    def step(self, cycle, req_outs, credit_outs):
        depth = self.system.buffers - 1
        loop = self.loop_reg
        grant_next = [None] * STOPS

        # registers at the start of the cycle
        queues = [list(queue) for queue in self.queue]
        available = [self.credit_count[stop] + self.credit_in[stop] for stop in range(STOPS)]
        for ring in range(RINGS):
            self.ring_slots[ring] = [slot for slot in self.ring_slots[ring] if slot[1] >= cycle]
        # A slot in its last held cycle counts as free next cycle.
        slots_free = [sum(RING_LIMIT - sum(1 for slot in self.ring_slots[ring] if slot[1] > cycle)
                          for ring in (2 * direction, 2 * direction + 1)) for direction in (0, 1)]
        for stop in range(STOPS):
            if queues[stop] and (self.head_since[stop] is None or self.head_since[stop][0] != queues[stop][0][1]):
                self.head_since[stop] = (queues[stop][0][1], cycle)

        # credit order and ready heads
        first = self.first_in_order(queues)
        ready = [first[stop] and available[queues[stop][0][0]] > 0 for stop in range(STOPS)]

        # grant loop
        granted = None
        credit_after = list(available)
        if loop is not None:
            stop, ident, dest, direction, hops, mask = loop
            chosen = None
            for ring in (2 * direction, 2 * direction + 1):
                slots = self.ring_slots[ring]
                if len(slots) < RING_LIMIT and all(slot[0] & mask == 0 for slot in slots):
                    chosen = ring
                    break
            blocked = self.urgent is not None and self.urgent != stop
            if chosen is not None and credit_after[dest] > 0 and not blocked:
                # The queue pops its head whatever entry the loop held, as the hardware does.
                if not self.queue[stop]:
                    raise ModelError(f"stop {stop} granted with an empty request queue at cycle {cycle}")
                self.queue[stop].popleft()
                self.ring_slots[chosen].append((mask, cycle + 9 + hops))
                credit_after[dest] -= 1
                grant_next[stop] = (chosen, ident)
                self.grants += 1
                self.credit_order[dest] = (stop + 1) % STOPS
                self.granted.append((cycle, stop, dest, self.head_since[stop][1]))
                granted = stop
        for stop in range(STOPS):
            if credit_after[stop] < 0:
                raise ModelError(f"credit count of stop {stop} below zero")
            if credit_after[stop] > self.system.buffers - 1 and self.system.policy != "greedy":
                raise ModelError(f"credit count of stop {stop} above {self.system.buffers - 1}")
        self.credit_count = credit_after

        # wait counts and urgency
        urgent_next = self.urgent
        if self.urgent is not None:
            if granted == self.urgent:
                urgent_next = None
        elif self.system.urgency:
            for offset in range(STOPS):
                stop = (self.urgency_pointer + offset) % STOPS
                if ready[stop] and stop != granted and self.wait_count[stop] == WAIT_LIMIT:
                    urgent_next = stop
                    self.urgency_pointer = (stop + 1) % STOPS
                    self.urgent_events += 1
                    break
        for stop in range(STOPS):
            if stop == granted:
                self.wait_count[stop] = 0
            elif ready[stop]:
                self.wait_count[stop] = min(WAIT_LIMIT, self.wait_count[stop] + 1)

        # pre-select for the next cycle
        loop_stop = loop[0] if loop is not None else None

        def room(stop, position):
            # Room filters, from registers only, less what the loop entry takes if it is granted.
            dest = queues[stop][position][0]
            direction = route(stop, dest)[0]
            taken_slot = loop is not None and loop[3] == direction
            taken_credit = loop is not None and loop[2] == dest
            return slots_free[direction] > taken_slot and available[dest] > taken_credit

        selected = None
        for offset in range(STOPS):
            stop = (self.round_robin + offset) % STOPS
            position = 0
            if not queues[stop] or self.urgent is not None and stop != self.urgent:
                continue
            if stop == loop_stop:
                if self.system.preselect == "skip":
                    continue
                if self.system.preselect == "second":
                    if len(queues[stop]) < 2:
                        continue
                    position = 1
            if position == 0 and self.urgent is None and not first[stop]:
                continue
            if room(stop, position):
                selected = (stop, position)
                break
        if selected is not None:
            stop, position = selected
            dest, ident = queues[stop][position]
            direction, hops = route(stop, dest)
            self.loop_reg = (stop, ident, dest, direction, hops, segment_mask(stop, direction, hops))
            self.round_robin = (stop + 1) % STOPS
        else:
            # With no pick the pointer steps on by one, as the hardware's does.
            self.loop_reg = None
            self.round_robin = (self.round_robin + 1) % STOPS
        self.urgent = urgent_next

        # request queues and input registers
        for stop in range(STOPS):
            if self.req_in[stop] is not None:
                if len(self.queue[stop]) >= depth:
                    raise ModelError(f"request queue of stop {stop} overflows at cycle {cycle}")
                self.queue[stop].append(self.req_in[stop])
        self.req_in = list(req_outs)
        self.credit_in = list(credit_outs)
        self.grant_out = grant_next

    def first_in_order(self, queues):
        first = [False] * STOPS
        for dest in range(STOPS):
            waiting = [stop for stop in range(STOPS) if queues[stop] and queues[stop][0][0] == dest]
            if not waiting:
                continue
            # The stop in the loop register still waits, as its head stays queued until the grant.
            leader = min(waiting, key=lambda stop: (stop - self.credit_order[dest]) % STOPS)
            first[leader] = True
        return first

    def holding(self, cycle):
        return sum(1 for ring in range(RINGS) for slot in self.ring_slots[ring] if slot[1] >= cycle)


# SYSTEM

class System:
    def __init__(self, buffers=3, traffic=None, policy="swap", preselect="skip", urgency=True,
                 commands=False, seed=1, same_cycle_reuse=True, early_credit=False):
        if not 2 <= buffers <= 4:
            raise ValueError("LINE_BUFFERS must be 2, 3 or 4")
        self.buffers = buffers
        self.traffic = traffic or Nearest()
        self.policy = policy
        self.preselect = preselect
        self.urgency = urgency
        self.same_cycle_reuse = same_cycle_reuse
        self.early_credit = early_credit
        self.random = random.Random(seed)
        self.tiles = [Tile(self, stop) for stop in range(STOPS)]
        self.arbiter = Arbiter(self)
        self.ring_reg = [[None] * STOPS for _ in range(RINGS)]
        self.commands = CommandPath(self.random) if commands else None
        self.next_ident = 0
        self.sequence = collections.Counter()
        self.expected = collections.Counter()
        self.lines = {}
        self.delivered_lines = 0
        self.delivered_from = collections.Counter()
        self.requested_lines = 0
        self.beats_delivered = 0
        self.ecc_events = collections.Counter()
        self.cycle = 0
        self.window_start = 0
        self.window_beats = 0
        self.window_occupancy = 0
        self.peak_holding = 0
        self.grant_waits = collections.defaultdict(list)

    def new_line(self, source, dest):
        key = (source, dest)
        data = [self.random.getrandbits(128) for _ in range(LINE_BEATS)]
        line = Line(self.next_ident, source, dest, self.sequence[key], self.random.getrandbits(8), data)
        self.sequence[key] += 1
        self.lines[line.ident] = line
        self.next_ident += 1
        return line

    def deliver(self, stop, word, cycle):
        line = word.line
        status, covered, check = secded.correct(word.covered, word.check)
        self.ecc_events[status] += 1
        fields = secded.unpack(covered)
        if status != "uncorrectable":
            expected = secded.pack(line.data[word.beat], line.tag, line.dest, word.beat == 0,
                                   word.beat == LINE_BEATS - 1)
            if covered != expected:
                raise ModelError(f"stop {stop}: beat {word.beat} of line {line.ident} delivered with wrong data")
        if line.dest != stop or fields["dest"] != stop:
            raise ModelError(f"line {line.ident} for stop {line.dest} delivered at stop {stop}")
        if word.beat == 0:
            key = (line.source, line.dest)
            if line.sequence != self.expected[key]:
                raise ModelError(f"line {line.ident} ({line.source}->{line.dest}) delivered as number "
                                 f"{line.sequence}, expected {self.expected[key]}")
            self.expected[key] += 1
        if word.beat == LINE_BEATS - 1:
            self.delivered_lines += 1
            self.delivered_from[line.source] += 1
            del self.lines[line.ident]
        self.beats_delivered += 1
        if cycle >= self.window_start:
            self.window_beats += 1

    def step(self):
        cycle = self.cycle
        grants = list(self.arbiter.grant_out)
        req_outs = [tile.req_out for tile in self.tiles]
        credit_outs = [tile.credit_out for tile in self.tiles]

        # ring outputs from ring and inject registers
        ring_next = [[None] * STOPS for _ in range(RINGS)]
        arrivals = [[None] * RINGS for _ in range(STOPS)]
        for ring in range(RINGS):
            step = 1 if ring_direction(ring) == 0 else -1
            for stop in range(STOPS):
                word = self.ring_reg[ring][stop]
                if word is not None and word.dest == stop:
                    arrivals[stop][ring] = word
                    word = None
                inject = self.tiles[stop].inject_reg[ring]
                if inject is not None:
                    if word is not None:
                        raise ModelError(f"stop {stop} injects on ring {ring} over line {word.line.ident} "
                                         f"at cycle {cycle}")
                    word = inject
                ring_next[ring][(stop + step) % STOPS] = word
        self.ring_reg = ring_next

        for stop, tile in enumerate(self.tiles):
            tile.step(cycle, grants[stop], arrivals[stop])
        self.arbiter.step(cycle, req_outs, credit_outs)
        holding = self.arbiter.holding(cycle)
        self.peak_holding = max(self.peak_holding, holding)
        if cycle >= self.window_start:
            self.window_occupancy += holding
        if self.commands is not None:
            self.commands.step(cycle)
        self.cycle += 1

    def run(self, cycles, warmup=0):
        self.window_start = warmup
        for _ in range(cycles):
            self.step()
        measured = cycles - warmup
        result = {
            "cycles": measured,
            "transfers": self.window_occupancy / measured,
            "bytes_per_cycle": self.window_beats * BEAT_BYTES / measured,
            "peak_transfers": self.peak_holding,
            "grants": self.arbiter.grants,
            "delivered_lines": self.delivered_lines,
        }
        if self.commands is not None:
            result.update(self.commands.figures(measured, warmup))
        return result

    def run_until_drained(self, limit):
        while self.cycle < limit:
            self.step()
            if not self.lines and all(tile.finished() for tile in self.tiles):
                return self.cycle
        return None


# COMMAND LINE

TRAFFIC = {
    "nearest": lambda seed, stagger: Nearest(seed, stagger),
    "peak": lambda seed, stagger: Peak(seed, stagger),
    "random": lambda seed, stagger: RandomTraffic(seed, stall=0.2, stagger=stagger),
}


def run_case(args, buffers, traffic, seed=None, stagger=0):
    seed = args.seed if seed is None else seed
    system = System(buffers=buffers, traffic=TRAFFIC[traffic](seed, stagger), policy=args.policy,
                    early_credit=args.early_credit, same_cycle_reuse=not args.free_cycle,
                    commands=traffic == "peak", seed=seed)
    return system.run(args.cycles, args.warmup)


def spread(args, buffers, traffic):
    values = [run_case(args, buffers, traffic, seed, stagger=16)["transfers"]
              for seed in range(1, args.starts + 1)]
    return sum(values) / len(values), f"{min(values):.2f}-{max(values):.2f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Aucilla-RIB cycle-level reference model")
    parser.add_argument("--buffers", type=int, choices=(2, 3, 4), default=3)
    parser.add_argument("--traffic", choices=sorted(TRAFFIC), default="nearest")
    parser.add_argument("--policy", choices=POLICIES, default="swap")
    parser.add_argument("--early-credit", action="store_true",
                        help="credit a send buffer for receiving once its grant is registered")
    parser.add_argument("--free-cycle", action="store_true",
                        help="a freed buffer stays free for one cycle before the policy sees it")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stagger", type=int, default=0, help="random element start within this many cycles")
    parser.add_argument("--starts", type=int, default=0, help="also give the range over this many staggered starts")
    parser.add_argument("--table", action="store_true", help="figures at 2, 3 and 4 buffers")
    parser.add_argument("--explore", action="store_true", help="every buffer policy at 2, 3 and 4 buffers")
    args = parser.parse_args(argv)

    if args.explore:
        print(f"{'buffers':>7} {'policy':>9} {'nearest':>8} {'bytes':>7} {'peak avg':>9} {'peak max':>9} {'bytes':>7}")
        chosen = args.policy
        for buffers in (2, 3, 4):
            for policy in POLICIES:
                args.policy = policy
                nearest = run_case(args, buffers, "nearest")
                peak = run_case(args, buffers, "peak")
                print(f"{buffers:>7} {policy:>9} {nearest['transfers']:>8.2f} {nearest['bytes_per_cycle']:>7.1f} "
                      f"{peak['transfers']:>9.2f} {peak['peak_transfers']:>9} {peak['bytes_per_cycle']:>7.1f}")
        args.policy = chosen
        return 0

    if args.table:
        header = (f"{'LINE_BUFFERS':>12} {'policy':>8} {'nearest_neighbor_transfers':>26} "
                  f"{'delivered_bytes_per_cycle':>25} {'peak avg':>8} {'peak max':>8} {'peak bytes':>10} "
                  f"{'refl/cycle':>10}")
        if args.starts:
            header += f" {'nearest mean':>12} {'nearest range':>13} {'peak range':>10}"
        print(header)
        for buffers in (2, 3, 4):
            nearest = run_case(args, buffers, "nearest")
            peak = run_case(args, buffers, "peak")
            policy = args.policy
            line = (f"{buffers:>12} {policy:>8} {nearest['transfers']:>26.2f} "
                    f"{nearest['bytes_per_cycle']:>25.1f} {peak['transfers']:>8.2f} {peak['peak_transfers']:>8} "
                    f"{peak['bytes_per_cycle']:>10.1f} {peak['reflections_per_cycle']:>10.3f}")
            if args.starts:
                nearest_mean, nearest_range = spread(args, buffers, "nearest")
                line += f" {nearest_mean:>12.2f} {nearest_range:>13} {spread(args, buffers, 'peak')[1]:>10}"
            print(line, flush=True)
        return 0

    result = run_case(args, args.buffers, args.traffic, stagger=args.stagger)
    print(f"LINE_BUFFERS={args.buffers} traffic={args.traffic} policy={args.policy} "
          f"cycles={result['cycles']} (after {args.warmup} warm-up)")
    print(f"transfers holding segments   {result['transfers']:.2f} average, {result['peak_transfers']} peak")
    print(f"delivered bytes per cycle    {result['bytes_per_cycle']:.1f}")
    if "reflections_per_cycle" in result:
        print(f"reflections per cycle        {result['reflections_per_cycle']:.3f}")
        print(f"outstanding reflections      {result['max_outstanding']} at most")
        print(f"request to reflection        {result['min_reflect_cycles']} to {result['max_reflect_cycles']} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
