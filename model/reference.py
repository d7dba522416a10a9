#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import sys
import time
from collections import deque

PORTS = 16
CLASSES = 8
QUEUES = PORTS * CLASSES
STAGING_DEPTH = 8
IDLE, LISTED, LEAVING = 0, 1, 2
BACKLOGGED = 1 << 40
LOSS_STEP = 9
LOSS_PRIORITY = 9
LOSS_LIMIT = 31
# loss counts of the lag picker: +7 for a refused grant, -1 for an accepted one
LAG_STEP = 7
LAG_LIMIT = 63
LAG_BEHIND = 32
LONG_LAG_LIMIT = 16383
LONG_LAG_STARVED = 8192
# debt picker, a candidate: a 24-bit count (+7, -1, floor 0) sent as its bit length above 8
DEBT_LIMIT = (1 << 24) - 1
DEBT_BASE = 8
DEBT_MARGIN = 2


class Grant:
    __slots__ = ("queue", "last", "first", "short")

    def __init__(self, queue, last, first, short=False):
        self.queue = queue
        self.last = last
        self.first = first
        self.short = short


class Switch:
    def __init__(self, quantum, policy="contract", yield_after=0, park_depth=2, response=2, substitute=False,
                 skip=0, advance=0, empty_first=False, staging_depth=STAGING_DEPTH, unpark_on_empty=False,
                 pass_disable=0, pass_toggles=(), pass_random=0, pass_seed=1, announce_seed=None):
        self.policy = policy
        self.park_depth = park_depth
        self.substitute = substitute
        self.skip = skip
        self.advance = advance
        self.empty_first = empty_first
        self.unpark_on_empty = unpark_on_empty
        self.staging_depth = staging_depth
        self.response = response
        self.yield_after = yield_after
        self.hold_slots = 2
        self.short_credit = 0
        self.release_run = 0
        self.release_wait = 0
        self.short_tier = False
        self.pointer_rule = "last"
        self.swap_refused = False
        self.debt_rule = False
        name, _, value = policy.partition("_")
        if name == "yield":
            self.yield_after = int(value)
        elif name == "short":
            self.short_credit = int(value)
        elif name == "tier":
            self.short_credit = int(value)
            self.short_tier = True
        elif name in ("lag", "debt"):
            self.short_credit = int(value)
            self.short_tier = True
            self.pointer_rule = "lag"
            self.debt_rule = name == "debt"
        elif name in ("refused", "random", "behind", "swap"):
            # tiered picker with another pointer rule, a loss counter or a list change on refusal
            self.short_credit = int(value)
            self.short_tier = True
            if name == "swap":
                self.swap_refused = True
            else:
                self.pointer_rule = name
        elif name == "release":
            run, wait = value.split("_")
            self.release_run = int(run)
            self.release_wait = int(wait)
        elif policy == "one_hold":
            self.hold_slots = 1
        self.run = [[0] * PORTS for _ in range(PORTS)]
        self.blocked = [0] * PORTS
        self.refused = [0] * PORTS
        self.waiting = [[0] * PORTS for _ in range(PORTS)]
        self.quantum = [[max(1, quantum(output, queue >> 3, queue & 7)) for queue in range(QUEUES)]
                        for output in range(PORTS)]
        self.credit = [row[:] for row in self.quantum]
        self.state = [[IDLE] * QUEUES for _ in range(PORTS)]
        self.first = [[False] * QUEUES for _ in range(PORTS)]
        self.lists = [deque() for _ in range(PORTS)]
        self.parked = [deque() for _ in range(PORTS)]
        self.held = [[] for _ in range(PORTS)]
        self.pointer = [0] * PORTS
        self.lfsr = [input_port + 1 for input_port in range(PORTS)]
        if self.pointer_rule == "lag":
            self.pointer = [value & 15 for value in self.lfsr]
        self.lag = [0] * PORTS
        self.long_lag = [0] * PORTS
        self.debt = [0] * PORTS
        self.loss = [0] * PORTS
        self.grant = [None] * PORTS
        self.substitutes = [None] * PORTS
        self.removal = [False] * PORTS
        self.cancelled = [False] * PORTS
        self.head_state = [None] * PORTS
        self.accepted = [False] * PORTS
        self.protocol_errors = 0

        # message path
        self.cells = [[0] * QUEUES for _ in range(PORTS)]
        self.announced = [[False] * QUEUES for _ in range(PORTS)]
        self.pending = [deque() for _ in range(PORTS)]
        self.link = [deque() for _ in range(PORTS)]
        self.crossbar_pointer = [0] * PORTS
        self.fifo = [deque() for _ in range(PORTS)]
        self.in_flight = [0] * PORTS
        self.returned = deque()
        self.cycle_count = 0

        # statistics
        self.cells_run = 0
        self.accepted_total = [0] * PORTS
        self.class_total = [[0] * CLASSES for _ in range(PORTS)]
        self.turns = [0] * PORTS
        self.idle_cells = [0] * PORTS
        self.leaving_cells = [0] * PORTS
        self.removed_unseen = [0] * PORTS
        self.empty_grants = [0] * PORTS
        self.out_of_turn = [0] * PORTS
        self.watch = {}
        self.latencies = []
        self.first_grant = {}
        self.trace = {}

        # pass-disable bits, toggled at given cycles or at random
        self.pass_disable = pass_disable
        self.pass_toggles = sorted(pass_toggles)
        self.pass_random = pass_random
        self.pass_rng = random.Random(pass_seed)
        self.pass_changes = 0

        # input-port blocks that wait 0 to 8 cycles at random before a message
        self.announce_rng = random.Random(announce_seed) if announce_seed is not None else None
        self.announce_hold = [0] * PORTS

    def update_pass_disable(self, cycles=1):
        while self.pass_toggles and self.pass_toggles[0][0] <= self.cycle_count:
            self.pass_disable ^= self.pass_toggles.pop(0)[1]
            self.pass_changes += 1
        for _ in range(cycles if self.pass_random else 0):
            for o in range(PORTS):
                if self.pass_rng.random() * self.pass_random < 1.0:
                    self.pass_disable ^= 1 << o
                    self.pass_changes += 1

    def disabled(self, o):
        return bool(self.pass_disable >> o & 1)

    # accept picker
    def pick(self, input_port, offers):
        if self.pointer_rule == "lag":
            return self.pick_lag(input_port, offers)
        if self.policy == "rotate":
            return self.pick_rotate(input_port, offers)
        if self.policy == "oracle":
            return self.pick_shortest(input_port, offers)
        held = [o for o in self.held[input_port] if o in offers]
        demoted = None
        if self.release_run and len(held) == 2 and self.blocked[input_port] >= self.release_wait:
            longest = max(held, key=lambda o: self.run[input_port][o])
            if self.run[input_port][longest] >= self.release_run:
                held.remove(longest)
                demoted = longest
        start = self.pointer[input_port]
        order = [(start + k) % PORTS for k in range(PORTS)]
        if self.pointer_rule == "behind":
            order.sort(key=lambda o: self.loss[o] < LOSS_PRIORITY)
        taken = []
        counted = []
        use_first = self.policy != "no_first"

        for o in order:
            if len(taken) < 2 and o in offers and o not in held:
                grant = offers[o]
                if grant.last or (grant.first and use_first) or (grant.short and not self.short_tier):
                    taken.append(o)
                    counted.append(o)
        if self.short_tier:
            for o in order:
                if len(taken) < 2 and o in held and offers[o].short:
                    taken.append(o)
            for o in order:
                if len(taken) < 2 and o in offers and o not in held and o not in taken and offers[o].short:
                    taken.append(o)
                    counted.append(o)
        for o in order:
            if len(taken) < 2 and o in held and o not in taken:
                taken.append(o)
        rest = [o for o in order if o in offers and o not in held and o not in taken and o != demoted]
        if self.policy == "age":
            rest.sort(key=lambda o: -self.waiting[input_port][o])
        if demoted is not None:
            rest.append(demoted)
        for o in rest:
            if len(taken) < 2:
                taken.append(o)
                counted.append(o)
        for o in offers:
            self.waiting[input_port][o] = 0 if o in taken else self.waiting[input_port][o] + 1

        was_held = set(held)
        for o in taken:
            if offers[o].last:
                if o in held:
                    held.remove(o)
            elif o not in was_held and len(held) < self.hold_slots:
                held.append(o)
        if self.release_run:
            run = self.run[input_port]
            for o in range(PORTS):
                if o not in held:
                    run[o] = 0
                elif o in taken:
                    run[o] += 1
            refused = any(o not in taken and o not in held for o in offers)
            self.blocked[input_port] = 0 if demoted is not None or not refused else self.blocked[input_port] + 1
        self.held[input_port] = held
        if counted:
            self.pointer[input_port] = (counted[-1] + 1) % PORTS
        if self.pointer_rule == "refused":
            refused = [o for o in order if o in offers and o not in taken]
            if refused:
                self.pointer[input_port] = refused[0]
        elif self.pointer_rule == "random":
            self.pointer[input_port] = self.step_lfsr(input_port) & 15
        return taken

    # tiers with loss counts, a hold taken over by a starved output, and an LFSR pointer
    def pick_lag(self, input_port, offers):
        held = [o for o in self.held[input_port] if o in offers]
        start = self.pointer[input_port]
        order = [(start + k) % PORTS for k in range(PORTS)]
        behind = [count >= LAG_BEHIND for count in self.lag]
        starved = [count >= LONG_LAG_STARVED for count in self.long_lag]

        taken = []
        tiers = (
            lambda o, grant, h: not h and grant.first,
            lambda o, grant, h: not h and grant.last and behind[o],
            lambda o, grant, h: not h and grant.last,
            lambda o, grant, h: h and grant.short,
            None,
            lambda o, grant, h: self.debt_rule and not h and grant.short and behind[o],
            lambda o, grant, h: not h and grant.short,
            lambda o, grant, h: h,
            lambda o, grant, h: not h,
        )
        for rule in tiers:
            for o in order:
                if o not in offers or o in taken or len(taken) == 2:
                    continue
                grant = offers[o]
                if rule is None:
                    # behind and long, only into a slot that no held output claims
                    claimed = sum(1 for h in held if h not in taken)
                    if o not in held and behind[o] and not grant.short and not grant.first \
                            and len(taken) + claimed < 2:
                        taken.append(o)
                elif rule(o, grant, o in held):
                    taken.append(o)

        was_held = set(held)
        for o in taken:
            if offers[o].last:
                if o in held:
                    held.remove(o)
            elif o not in was_held and len(held) < 2:
                held.append(o)

        if self.debt_rule:
            self.take_by_debt(held, offers, order)
        # the newer of two holds goes to the first starved free output, unless it is starved itself
        elif len(held) == 2 and not starved[held[1]]:
            for o in order:
                if o in offers and o not in held and starved[o]:
                    held.pop()
                    held.append(o)
                    break
        self.held[input_port] = held
        self.pointer[input_port] = self.step_lfsr(input_port) & 15
        return taken

    # the newer of two holds goes to the free output of the highest debt level, first from the
    # pointer, among those with a full short count and a level DEBT_MARGIN above the newer hold's
    def take_by_debt(self, held, offers, order):
        if len(held) < 2:
            return
        floor = self.debt_level(held[1]) + DEBT_MARGIN
        best = None
        for o in order:
            if o in offers and o not in held and self.lag[o] == LAG_LIMIT and self.debt_level(o) >= floor:
                if best is None or self.debt_level(o) > self.debt_level(best):
                    best = o
        if best is not None:
            held[1] = best

    def debt_level(self, o):
        return max(0, self.debt[o].bit_length() - DEBT_BASE)

    def count_lag(self):
        for o in range(PORTS):
            if self.grant[o] is None:
                continue
            if self.accepted[o]:
                self.lag[o] = max(0, self.lag[o] - 1)
                self.long_lag[o] = max(0, self.long_lag[o] - 1)
                self.debt[o] = max(0, self.debt[o] - 1)
            else:
                self.lag[o] = min(LAG_LIMIT, self.lag[o] + LAG_STEP)
                self.long_lag[o] = min(LONG_LAG_LIMIT, self.long_lag[o] + LAG_STEP)
                self.debt[o] = min(DEBT_LIMIT, self.debt[o] + LAG_STEP)

    # x^16 + x^14 + x^13 + x^11 + 1, one step per cell time with a grant
    def step_lfsr(self, input_port):
        value = self.lfsr[input_port]
        bit = (value ^ (value >> 2) ^ (value >> 3) ^ (value >> 5)) & 1
        self.lfsr[input_port] = (value >> 1) | (bit << 15)
        return self.lfsr[input_port]

    # refusals weigh LOSS_STEP accepted grants, and an output within them has priority
    def count_loss(self):
        for o in range(PORTS):
            if self.grant[o] is None:
                continue
            if self.accepted[o]:
                self.loss[o] = max(0, self.loss[o] - 1)
            else:
                self.loss[o] = min(LOSS_LIMIT, self.loss[o] + LOSS_STEP)

    def pick_shortest(self, input_port, offers):
        # best case: the picker sees every head's credit and serves the shortest remaining turns
        start = self.pointer[input_port]
        held = self.held[input_port]

        def rank(o):
            credit = self.credit[o][offers[o].queue]
            return (credit, o not in held, (o - start) % PORTS)

        taken = sorted(offers, key=rank)[:2]
        self.held[input_port] = taken
        self.pointer[input_port] = (taken[-1] + 1) % PORTS
        return taken

    def pick_rotate(self, input_port, offers):
        start = self.pointer[input_port]
        taken = []
        for k in range(PORTS):
            o = (start + k) % PORTS
            if o in offers and len(taken) < 2:
                taken.append(o)
        if taken:
            self.pointer[input_port] = (taken[-1] + 1) % PORTS
        return taken

    # cell phases
    def phase0(self):
        for o in range(PORTS):
            self.grant[o] = None
            self.substitutes[o] = None
            self.removal[o] = False
            self.cancelled[o] = False
            queues = self.lists[o]
            if not queues:
                continue
            queue = queues[0]
            if self.state[o][queue] == LEAVING and self.skip and not self.disabled(o):
                self.skip_leaving(o)
                queue = queues[0]
            if self.state[o][queue] == LISTED:
                credit = self.credit[o][queue]
                short = credit <= self.short_credit
                self.grant[o] = Grant(queue, credit == 1, self.first[o][queue], short)
            else:
                self.removal[o] = True
                if LISTED in self.state[o]:
                    self.leaving_cells[o] += 1
                queue = self.substitute_queue(o)
                if queue is not None:
                    credit = self.credit[o][queue]
                    self.grant[o] = Grant(queue, credit == 1, False, credit <= self.short_credit)
                    self.substitutes[o] = queue

    # leaving entries ahead of the first listed one within reach leave the list on the p0 edge
    def skip_leaving(self, o):
        queues = self.lists[o]
        for depth in range(1, min(self.skip, len(queues) - 1) + 1):
            state = self.state[o][queues[depth]]
            if state == LISTED:
                for _ in range(depth):
                    self.state[o][queues.popleft()] = IDLE
                self.removed_unseen[o] += depth
                return
            if state != LEAVING:
                return

    # entries behind the head that a p2 update passes when they are leaving
    def passable(self, o):
        queues = self.lists[o]
        return [queues[k] for k in range(1, min(self.advance + 1, len(queues)))]

    def pass_leaving(self, o):
        queues = self.lists[o]
        for _ in range(self.advance):
            if not queues or self.state[o][queues[0]] != LEAVING:
                return
            self.state[o][queues.popleft()] = IDLE
            self.removed_unseen[o] += 1

    # parked queue granted in place of a leaving head
    def substitute_queue(self, o):
        queues = self.lists[o]
        if not self.substitute or not queues or self.state[o][queues[0]] != LEAVING:
            return None
        rejoining = self.leaving_parked(o, 0)
        for queue in self.parked[o]:
            if queue != rejoining:
                return queue
        return None

    def phase1(self):
        offers = [dict() for _ in range(PORTS)]
        for o in range(PORTS):
            grant = self.grant[o]
            if grant is not None:
                offers[grant.queue >> 3][o] = grant
        self.accepted = [False] * PORTS
        for i in range(PORTS):
            if offers[i]:
                for o in self.pick(i, offers[i]):
                    self.accepted[o] = True
        if self.pointer_rule == "behind":
            self.count_loss()
        elif self.pointer_rule == "lag":
            self.count_lag()

    def leaving_head(self, o):
        grant = self.grant[o]
        if self.cancelled[o] or self.head_state[o] != LEAVING:
            return False
        if self.removal[o]:
            return True
        return self.accepted[o] and grant.last

    def sample_heads(self):
        self.head_state = [self.state[o][q[0]] if q else None for o, q in enumerate(self.lists)]

    def turn_ends(self, o):
        grant = self.grant[o]
        if grant is None or not self.accepted[o] or self.cancelled[o] or self.substitutes[o] is not None:
            return False
        return self.credit[o][grant.queue] == 1 and self.head_state[o] == LISTED

    # a grant with credit 1 in flight may park its head, whether or not it is accepted
    def may_end_turn(self, o):
        grant = self.grant[o]
        if grant is None or self.cancelled[o] or self.substitutes[o] is not None:
            return False
        return self.credit[o][grant.queue] == 1

    # parked queue that may leave the parking on this edge
    def leaving_parked(self, o, phase):
        parked = self.parked[o]
        if not parked:
            return None
        if phase == 0 and len(parked) >= self.park_depth:
            return parked[0]
        if phase == 2 and (self.may_end_turn(o) or self.leaving_head(o)):
            rest = self.passable(o) if self.advance else []
            if len(self.lists[o]) == 1 + len(rest) and all(self.state[o][q] == LEAVING for q in rest):
                return parked[0]
        return None

    def unpark(self, o):
        self.lists[o].append(self.parked[o].popleft())

    def rejoin(self, o):
        if self.leaving_parked(o, 0) is not None:
            self.unpark(o)

    def remove_head(self, o):
        queues = self.lists[o]
        self.state[o][queues.popleft()] = IDLE
        self.pass_leaving(o)
        if not queues and self.parked[o]:
            self.unpark(o)

    def end_turn(self, o):
        queues = self.lists[o]
        if not self.park_depth:
            if len(queues) > 1:
                queues.rotate(-1)
        elif len(queues) > 1:
            self.parked[o].append(queues.popleft())
            self.pass_leaving(o)
            if not queues:
                self.unpark(o)
        elif self.parked[o]:
            self.unpark(o)
            self.parked[o].append(queues.popleft())

    def phase2(self):
        delivered = []
        for o in range(PORTS):
            grant = self.grant[o]
            queues = self.lists[o]
            if self.substitutes[o] is not None:
                if self.accepted[o]:
                    self.count_grant(o, grant.queue, delivered)
                    self.charge_parked(o, grant.queue)
                grant = None
            if grant is None:
                if self.leaving_head(o):
                    self.remove_head(o)
                continue
            if not self.accepted[o]:
                self.refused[o] += 1
                if self.swap_refused and len(queues) > 1 and self.state[o][queues[1]] == LISTED \
                        and self.head_state[o] == LISTED and not self.cancelled[o]:
                    queues[0], queues[1] = queues[1], queues[0]
                if self.yield_after and self.refused[o] >= self.yield_after and len(queues) > 1:
                    queues.rotate(-1)
                    self.refused[o] = 0
                continue
            self.refused[o] = 0
            queue = grant.queue
            self.count_grant(o, queue, delivered)
            if self.credit[o][queue] > 1:
                self.credit[o][queue] -= 1
                continue
            self.credit[o][queue] = self.quantum[o][queue]
            self.turns[o] += 1
            if self.cancelled[o]:
                continue
            if self.head_state[o] == LEAVING:
                self.remove_head(o)
            else:
                self.end_turn(o)
            self.turn_done(o)
        return delivered

    def count_grant(self, o, queue, delivered):
        if not self.lists[o] or self.lists[o][0] != queue:
            self.out_of_turn[o] += 1
        self.accepted_total[o] += 1
        self.class_total[o][queue & 7] += 1
        self.first[o][queue] = False
        delivered.append((o, queue))
        if o in self.trace:
            self.trace[o].append(queue)

    def charge_parked(self, o, queue):
        if self.credit[o][queue] > 1:
            self.credit[o][queue] -= 1
            return
        self.credit[o][queue] = self.quantum[o][queue]
        self.parked[o].remove(queue)
        self.parked[o].append(queue)

    def turn_done(self, o):
        watch = self.watch.get(o)
        if watch is None:
            return
        start_turn, length, marks = watch
        if (self.turns[o] - start_turn) % length == 0:
            marks.append((self.cells_run + 1, self.accepted_total[o], self.class_total[o][:]))

    # input-port blocks, request links, crossbar, staging FIFOs
    def announce(self, i, o, c, cells=BACKLOGGED):
        queue = i * CLASSES + c
        self.cells[o][queue] = cells
        self.note_change(i, o, queue)

    def note_change(self, i, o, queue):
        wanted = self.cells[o][queue] > 0
        key = (o, queue)
        if wanted != self.announced[o][queue]:
            if key not in self.pending[i]:
                self.pending[i].append(key)
        elif key in self.pending[i]:
            self.pending[i].remove(key)

    # the input sees its grant link in p3 and transfers a message from the edge after
    def deliver(self, delivered):
        for o, queue in delivered:
            key = (o, queue)
            if key in self.first_grant:
                self.latencies.append((key, self.cycle_count - self.first_grant.pop(key)))
            self.returned.append((self.cycle_count + self.response - 1, o, queue))
        while self.returned and self.returned[0][0] <= self.cycle_count:
            _, o, queue = self.returned.popleft()
            if self.cells[o][queue] > 0:
                if self.cells[o][queue] < BACKLOGGED:
                    self.cells[o][queue] -= 1
                self.note_change(queue >> 3, o, queue)
            else:
                self.empty_grants[o] += 1

    def quiet(self):
        return not any(self.pending) and not any(self.link) and not any(self.fifo) and not self.returned

    def handle_message(self, o, phase, emptying, held):
        if not self.fifo[o] or self.take_message(o, 0, phase, emptying, held):
            return
        if not self.empty_first or emptying:
            return

        # the oldest empty message that can act goes ahead, behind any older message of its own queue
        seen = {self.fifo[o][0][1]}
        for index in range(1, len(self.fifo[o])):
            nonempty, queue = self.fifo[o][index]
            if queue in seen:
                continue
            seen.add(queue)
            if not nonempty and self.take_message(o, index, phase, emptying, held):
                return

    def take_message(self, o, index, phase, emptying, held):
        nonempty, queue = self.fifo[o][index]
        if queue in held:
            return False
        state = self.state[o][queue]
        queues = self.lists[o]

        # a head that is parked or removed on this edge takes its message one cycle later
        if self.park_depth and phase == 2 and queues and queues[0] == queue:
            if self.may_end_turn(o) or self.leaving_head(o):
                return False

        # and so do the entries that the head update may pass
        if self.advance and phase == 2 and queue in self.passable(o):
            if self.may_end_turn(o) or self.leaving_head(o):
                return False
        if nonempty and state == IDLE:
            if emptying or phase not in (1, 2):
                return False
            self.state[o][queue] = LISTED
            if not queues:
                self.first[o][queue] = True
            queues.append(queue)
        elif nonempty and state == LEAVING:
            if emptying:
                return False
            if phase == 2 and queues and queues[0] == queue and self.leaving_head(o):
                return False
            self.state[o][queue] = LISTED
        elif not nonempty and queue in self.parked[o]:
            self.parked[o].remove(queue)
            self.state[o][queue] = IDLE
        elif not nonempty and state == LISTED:
            self.state[o][queue] = LEAVING
        else:
            self.protocol_errors += 1
        del self.fifo[o][index]
        self.in_flight[o] -= 1
        return True

    def cycle(self):
        self.update_pass_disable()
        phase = self.cycle_count % 4
        emptying = [bool(self.lists[o] or self.parked[o]) and LISTED not in self.state[o] for o in range(PORTS)]

        # when only parked queues are listed, the list is emptied and the oldest parked queue becomes head
        clearing = [False] * PORTS
        if self.unpark_on_empty:
            clearing = [bool(self.lists[o] and self.parked[o]) and not self.disabled(o)
                        and LISTED not in (self.state[o][q] for q in self.lists[o]) for o in range(PORTS)]
        emptying = [emptying[o] or clearing[o] for o in range(PORTS)]
        self.sample_heads()
        leaving = [self.parked[o][0] if clearing[o] else None if emptying[o] else self.leaving_parked(o, phase)
                   for o in range(PORTS)]

        # a substitute queue keeps its messages until the p2 edge of its grant has passed
        standing = [None] * PORTS
        if phase == 0:
            standing = [self.substitute_queue(o) for o in range(PORTS)]
        elif phase in (1, 2):
            standing = self.substitutes

        for o in range(PORTS):
            self.handle_message(o, phase, emptying[o], (leaving[o], standing[o]))

        delivered = []
        if phase == 0:
            self.phase0()
            for o in range(PORTS):
                if not emptying[o]:
                    self.rejoin(o)
        elif phase == 1:
            self.phase1()
        elif phase == 2:
            for o in range(PORTS):
                if emptying[o]:
                    self.cancelled[o] = True
            delivered = self.phase2()
            for o in range(PORTS):
                if self.grant[o] is None or not self.accepted[o]:
                    self.idle_cells[o] += 1
            self.cells_run += 1

        for o in range(PORTS):
            if emptying[o]:
                for queue in self.lists[o] + self.parked[o]:
                    if self.state[o][queue] == LEAVING:
                        self.state[o][queue] = IDLE
                self.lists[o].clear()
                if clearing[o]:
                    self.unpark(o)
                else:
                    self.parked[o].clear()
                if phase in (0, 1):
                    self.cancelled[o] = True

        # crossbar takes from the link buffers seen at the start of the cycle
        taken = []
        for o in range(PORTS):
            if len(self.fifo[o]) >= self.staging_depth:
                continue
            for k in range(PORTS):
                i = (self.crossbar_pointer[o] + k) % PORTS
                entries = self.link[i]
                if entries and entries[0][0] == o:
                    taken.append((i, 0, o))
                elif len(entries) > 1 and entries[1][0] == o and entries[0][0] != o:
                    taken.append((i, 1, o))
                else:
                    continue
                self.crossbar_pointer[o] = (i + 1) % PORTS
                break
        occupancy = [len(self.link[i]) for i in range(PORTS)]
        for i, entry, o in sorted(taken, key=lambda item: -item[1]):
            _, nonempty, queue = self.link[i][entry]
            del self.link[i][entry]
            self.fifo[o].append((nonempty, queue))

        # link transfers use the registered ready
        for i in range(PORTS):
            if occupancy[i] < 2 and self.pending[i] and self.cycle_count + 1 >= self.announce_hold[i]:
                o, queue = self.pending[i].popleft()
                nonempty = self.cells[o][queue] > 0
                self.announced[o][queue] = nonempty
                if nonempty and not self.lists[o] and not self.parked[o] and self.in_flight[o] == 0:
                    self.first_grant[(o, queue)] = self.cycle_count
                self.link[i].append((o, nonempty, queue))
                self.in_flight[o] += 1

        self.deliver(delivered)
        if self.announce_rng is not None:
            for i in range(PORTS):
                if self.announce_rng.random() < 0.5:
                    self.announce_hold[i] = self.cycle_count + 2 + self.announce_rng.randint(0, 8)
        self.cycle_count += 1

    def run_cycles(self, count):
        for _ in range(count):
            self.cycle()

    def fill(self, limit=200000):
        while not self.quiet():
            self.cycle()
            if self.cycle_count > limit:
                raise RuntimeError("fill did not finish")
        while self.cycle_count % 4:
            self.cycle()

    # backlogged steady state, one cell per call
    def cell(self):
        # only p0 reads the pass-disable bits here, so a whole cell's toggles are applied first
        self.update_pass_disable(4)
        pointers = self.pointer[:]
        held = [h[:] for h in self.held]
        before = [len(q) and q[0] for q in self.lists]
        parked = [tuple(p) for p in self.parked]
        self.phase0()
        for o in range(PORTS):
            self.rejoin(o)
        self.phase1()
        self.sample_heads()
        self.phase2()
        for o in range(PORTS):
            if not self.accepted[o]:
                self.idle_cells[o] += 1
        self.cells_run += 1
        self.cycle_count += 4
        if pointers != self.pointer or held != self.held:
            return 0
        if before != [len(q) and q[0] for q in self.lists] or parked != [tuple(p) for p in self.parked]:
            return 0
        skip = None
        for o in range(PORTS):
            if self.accepted[o]:
                if self.grant[o].first:
                    return 0
                credit = self.credit[o][self.grant[o].queue]
                left = credit - 1
                if credit >= self.short_credit:
                    left = min(left, credit - self.short_credit - 1)
                skip = left if skip is None else min(skip, left)
            elif self.grant[o] is not None and self.yield_after:
                left = self.yield_after - self.refused[o] - 1
                skip = left if skip is None else min(skip, left)
        if self.policy == "age" or self.pass_random or self.pointer_rule in ("behind", "random", "lag") \
                or self.swap_refused:
            return 0
        if self.pass_toggles and skip:
            skip = min(skip, max(0, (self.pass_toggles[0][0] - self.cycle_count) // 4))
        if self.release_run and skip:
            for i in range(PORTS):
                held = self.held[i]
                if len(held) == 2:
                    run = max(self.run[i][o] for o in held)
                    left = max(self.release_wait - self.blocked[i], self.release_run - run) - 2
                    skip = min(skip, max(0, left))
        return max(0, skip or 0)

    def fast_forward(self, count):
        for o in range(PORTS):
            if self.accepted[o]:
                queue = self.grant[o].queue
                self.credit[o][queue] -= count
                self.accepted_total[o] += count
                self.class_total[o][queue & 7] += count
            else:
                self.idle_cells[o] += count
                if self.grant[o] is not None:
                    self.refused[o] += count
        if self.release_run:
            for i in range(PORTS):
                for o in self.held[i]:
                    if self.accepted[o]:
                        self.run[i][o] += count
                if self.blocked[i]:
                    self.blocked[i] += count
        self.cells_run += count
        self.cycle_count += 4 * count

    def run_rounds(self, rounds, cell_limit):
        for o in range(PORTS):
            self.watch[o] = (self.turns[o], max(1, len(self.lists[o]) + len(self.parked[o])), [])
        while self.cells_run < cell_limit and min(len(w[2]) for w in self.watch.values()) <= rounds:
            skip = self.cell()
            if skip:
                self.fast_forward(min(skip, cell_limit - self.cells_run))


def quantum_rule(name, seed=1):
    if name == "1":
        return lambda o, i, c: 1
    if name == "64":
        return lambda o, i, c: 64
    if name == "4095":
        return lambda o, i, c: 4095
    if name == "mixed":
        rng = random.Random(seed)
        table = [[[rng.choice((1, 64, 4095)) for _ in range(CLASSES)] for _ in range(PORTS)] for _ in range(PORTS)]
        return lambda o, i, c: table[o][i][c]
    if name == "class0":
        return lambda o, i, c: 4095 if c == 0 else 1
    if name.startswith("class0_"):
        long_quantum = int(name.split("_")[1])
        return lambda o, i, c: long_quantum if c == 0 else 1
    if name == "by_class":
        return lambda o, i, c: c + 1
    if name == "straddle":
        return lambda o, i, c: (1, 64, 65)[c % 3]
    if name == "sparse":
        # one queue in 32 at 4095, the others at 1 or 64, drawn again while some input would be
        # asked for more than 1.5 grants per cell time with every output at 100%
        rng = random.Random(seed)
        while True:
            table = [[[4095 if rng.random() < 1 / 32 else rng.choice((1, 64)) for _ in range(CLASSES)]
                      for _ in range(PORTS)] for _ in range(PORTS)]
            rounds = [sum(sum(row) for row in table[o]) for o in range(PORTS)]
            demand = max(sum(sum(table[o][i]) / rounds[o] for o in range(PORTS)) for i in range(PORTS))
            if demand <= 1.5:
                return lambda o, i, c: table[o][i][c]
    raise ValueError(name)


def announce_order(name, seed=1):
    rng = random.Random(seed)
    orders = []
    for i in range(PORTS):
        if name == "output_fastest":
            order = [(o, c) for c in range(CLASSES) for o in range(PORTS)]
        elif name == "class_fastest":
            order = [(o, c) for o in range(PORTS) for c in range(CLASSES)]
        elif name == "random":
            order = [(o, c) for c in range(CLASSES) for o in range(PORTS)]
            rng.shuffle(order)
        elif name == "by_output":
            order = []
            for o in range(PORTS):
                classes = list(range(CLASSES))
                rng.shuffle(classes)
                order += [(o, c) for c in classes]
        else:
            raise ValueError(name)
        orders.append(order)
    return orders


# fill order of second review case 3, as {input, class} by output
def review_order():
    lists = []
    for o in range(PORTS):
        base = o & ~3
        if o % 4 < 2:
            start = [(base, 0), (base + 2, 1), (base + 3, 1), (base + 1, 1), (base + 1, 0)]
        else:
            start = [(base, 1), (base + 1, 0), (base + 2, 2), (base + 3, 2)]
        start = [(i % PORTS, c) for i, c in start]
        lists.append(start + [(i, c) for i in range(PORTS) for c in range(CLASSES) if (i, c) not in start])
    return lists


def review_fill(long_quantum, policy, rounds=8, **options):
    # position k of every list before position k + 1, one message every 2 cycles
    switch = Switch(quantum_rule(f"class0_{long_quantum}"), policy, **options)
    lists = review_order()
    for k in range(QUEUES):
        for o in range(PORTS):
            i, c = lists[o][k]
            switch.announce(i, o, c)
            switch.run_cycles(2)
    switch.fill()
    switch.run_cycles(400)
    switch.run_rounds(rounds, 50_000_000)
    pct = []
    error = 0.0
    for o in range(PORTS):
        first, last = switch.watch[o][2][0], switch.watch[o][2][-1]
        pct.append((last[1] - first[1]) * 100.0 / (last[0] - first[0]))
        error = max(error, share_error(switch, o, first, last))
    return min(pct), pct.index(min(pct)), error


def share_error(switch, o, first, last):
    cells = last[1] - first[1]
    if cells == 0:
        return 0.0
    weights = [0] * CLASSES
    for queue in switch.lists[o] + switch.parked[o]:
        weights[queue & 7] += switch.quantum[o][queue]
    total = sum(weights)
    worst = 0.0
    for c in range(CLASSES):
        if weights[c] == 0:
            continue
        share = (last[2][c] - first[2][c]) / cells
        expected = weights[c] / total
        worst = max(worst, abs(share - expected) / expected * 100.0)
    return worst


def backlogged(order, quanta, policy, rounds=2, cell_limit=3_000_000, seed=1, window=20000, **options):
    cell_limit = max(cell_limit, rounds * 1_500_000)
    switch = Switch(quantum_rule(quanta, seed), policy, **options)
    for i, sequence in enumerate(announce_order(order, seed)):
        for o, c in sequence:
            switch.announce(i, o, c)
    switch.fill()
    fill_cycles = switch.cycle_count

    # fixed window first, as a testbench run would see it
    base_total = switch.accepted_total[:]
    base_class = [row[:] for row in switch.class_total]
    base_cells = switch.cells_run
    while switch.cells_run - base_cells < window:
        skip = switch.cell()
        if skip:
            switch.fast_forward(min(skip, window - (switch.cells_run - base_cells)))
    window_pct = min((switch.accepted_total[o] - base_total[o]) * 100.0 / window for o in range(PORTS))
    window_error = 0.0
    for o in range(PORTS):
        first = (0, base_total[o], base_class[o])
        last = (0, switch.accepted_total[o], switch.class_total[o])
        window_error = max(window_error, share_error(switch, o, first, last))

    switch.run_rounds(rounds, cell_limit)
    pct = []
    error = 0.0
    complete = True
    for o in range(PORTS):
        marks = switch.watch[o][2]
        if len(marks) < 2:
            complete = False
            continue
        first, last = marks[0], marks[-1]
        pct.append((last[1] - first[1]) * 100.0 / (last[0] - first[0]))
        error = max(error, share_error(switch, o, first, last))
    return {
        "fill_cycles": fill_cycles,
        "cells": switch.cells_run,
        "output_grant_pct_min": min(pct) if pct else float("nan"),
        "output_grant_pct_mean": sum(pct) / len(pct) if pct else float("nan"),
        "class_share_error_pct": error,
        "window_pct_min": window_pct,
        "window_share_error_pct": window_error,
        "rounds_complete": complete,
        "empty_grants": sum(switch.empty_grants),
        "out_of_turn": sum(switch.out_of_turn),
        "protocol_errors": switch.protocol_errors,
    }


def one_fill(quanta, policy, fill, seed, rounds, options):
    fill_seed = seed * 1000 + fill
    order = "by_output" if fill % 2 else "random"
    switch = Switch(quantum_rule(quanta, fill_seed), policy, announce_seed=fill_seed, **options)
    for i, sequence in enumerate(announce_order(order, fill_seed)):
        for o, c in sequence:
            switch.announce(i, o, c)
    switch.fill()
    switch.announce_rng = None
    switch.run_cycles(2000)
    switch.run_rounds(rounds, 50_000_000)
    pct = []
    error = 0.0
    for o in range(PORTS):
        marks = switch.watch[o][2]
        first, last = marks[0], marks[-1]
        pct.append((last[1] - first[1]) * 100.0 / (last[0] - first[0]))
        error = max(error, share_error(switch, o, first, last))
    return min(pct), sum(pct) / len(pct), error


def fills(quanta, policy, count, seed=1, rounds=8, jobs=1, **options):
    # as the testbench's workload: the input-port blocks announce every queue in a random
    # order, or output by output, and wait 0 to 8 cycles at random before about half of
    # their messages, so each list takes its inputs in a random order
    work = [(quanta, policy, fill, seed, rounds, options) for fill in range(count)]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.starmap(one_fill, work)
    else:
        results = [one_fill(*item) for item in work]
    worst = [result[0] for result in results]
    return {
        "fills": count,
        "output_grant_pct_min": min(worst),
        "output_grant_pct_mean": sum(result[1] for result in results) / count,
        "fills_below_85": sum(1 for value in worst if value < 85.0),
        "worst_fill": worst.index(min(worst)),
        "class_share_error_pct": max(result[2] for result in results),
    }


def one_port_fill(quanta, policy, fill, seed, rounds, options):
    # each input-port block sends output 0's queues first, then output 1's, each output's classes
    # in a random order, and the window opens after the longest round plus 200 cell times
    fill_seed = seed * 1000 + fill
    rng = random.Random(fill_seed)
    switch = Switch(quantum_rule(quanta, fill_seed), policy, announce_seed=fill_seed, **options)
    for i in range(PORTS):
        for o in range(PORTS):
            classes = list(range(CLASSES))
            rng.shuffle(classes)
            for c in classes:
                switch.announce(i, o, c)
    switch.fill()
    switch.announce_rng = None
    longest = max(sum(row) for row in switch.quantum)
    for _ in range(longest + 200):
        switch.cell()
    switch.run_rounds(rounds, 100_000_000)
    pct = []
    error = 0.0
    for o in range(PORTS):
        marks = switch.watch[o][2]
        first, last = marks[0], marks[-1]
        pct.append((last[1] - first[1]) * 100.0 / (last[0] - first[0]))
        error = max(error, share_error(switch, o, first, last))
    return min(pct), sum(pct) / len(pct), error


def port_fills(quanta, policy, count, seed=1, rounds=8, jobs=1, **options):
    work = [(quanta, policy, fill, seed, rounds, options) for fill in range(count)]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.starmap(one_port_fill, work, chunksize=1)
    else:
        results = [one_port_fill(*item) for item in work]
    worst = [result[0] for result in results]
    return {
        "fills": count,
        "output_grant_pct_min": min(worst),
        "output_grant_pct_mean": sum(result[1] for result in results) / count,
        "fills_below_85": sum(1 for value in worst if value < 85.0),
        "worst_fill": worst.index(min(worst)),
        "class_share_error_pct": max(result[2] for result in results),
    }


def hold_two_turns(switch, i):
    # input i holds outputs 0 and 1 in turns of 4095 cells
    for o in (0, 1):
        switch.announce(i, o, 0)
    switch.fill()
    switch.run_cycles(32)


def first_grant_latency(policy, offset, busy_outputs=0, **options):
    switch = Switch(quantum_rule("4095"), policy, **options)
    i = 3
    hold_two_turns(switch, i)
    if busy_outputs:
        # other outputs send input i one-cell turns, each grant a priority grant
        for o in range(2, 2 + busy_outputs):
            switch.quantum[o][i * CLASSES + 1] = 1
            switch.credit[o][i * CLASSES + 1] = 1
            switch.announce(i, o, 1)
        switch.fill()
        switch.run_cycles(16)
    switch.run_cycles(offset)
    switch.latencies.clear()
    target = 15
    switch.announce(i, target, 2)
    for _ in range(20000):
        switch.cycle()
        if switch.latencies:
            return switch.latencies[0][1]
    return float("inf")


def burst_latency(policy, **options):
    switch = Switch(quantum_rule("1"), policy, **options)
    for o in range(PORTS):
        switch.announce(0, o, 0, cells=1)
    switch.fill()
    switch.run_cycles(200)
    return sorted(latency for _, latency in switch.latencies)


def stale_entries(policy, **options):
    switch = Switch(quantum_rule("1"), policy, **options)
    o = 7
    one_cell = [(i, c) for i in range(PORTS) for c in range(CLASSES)][:127]
    for i, c in one_cell:
        switch.announce(i, o, c, cells=1)
    switch.fill()
    switch.announce(15, o, 7)
    start_cells = switch.cells_run
    start_idle = switch.idle_cells[o]
    start_total = switch.accepted_total[o]
    start_empty = switch.empty_grants[o]
    start_leaving = switch.leaving_cells[o]
    while switch.accepted_total[o] - start_total < 127 + 64:
        switch.cycle()
    cells = switch.cells_run - start_cells
    return {
        "cells": cells,
        "idle_cells": switch.idle_cells[o] - start_idle,
        "grants": switch.accepted_total[o] - start_total,
        "leaving_cells": switch.leaving_cells[o] - start_leaving,
        "empty_grants": switch.empty_grants[o] - start_empty,
        "out_of_turn": switch.out_of_turn[o],
        "protocol_errors": switch.protocol_errors,
        "pass_changes": switch.pass_changes,
    }


def stale_small_lists(policy, offset, **options):
    # output 0 as in the testbench's small_lists, one cell in every queue but (15, 7), which has 8
    switch = Switch(quantum_rule("1"), policy, **options)
    o = 0
    watched = 15 * CLASSES + 7
    switch.run_cycles(offset)
    start = switch.cells_run
    for i in range(PORTS):
        for c in range(CLASSES):
            switch.announce(i, o, c, cells=8 if i * CLASSES + c == watched else 1)
    switch.trace[o] = []
    idle = 0
    first = None
    while switch.trace[o].count(watched) < 2:
        phase = switch.cycle_count % 4
        grants = switch.trace[o].count(watched)
        switch.cycle()
        if phase != 2:
            continue
        if grants == 1 and not switch.accepted[o]:
            idle += 1
        if first is None and grants == 0 and switch.trace[o].count(watched) == 1:
            first = switch.cells_run
        if switch.cells_run > 4000:
            raise RuntimeError("watched queue not granted twice")
    cells = switch.cells_run - first

    # the whole burst, until every cell has left and the list is empty
    switch.fill()
    while switch.lists[o] or switch.parked[o]:
        switch.run_cycles(4)
        if switch.cells_run > 8000:
            raise RuntimeError("list of output 0 not drained")
    return {"cells": cells, "idle_cells": idle, "burst_cells": switch.cells_run - start,
            "leaving_cells": switch.leaving_cells[o], "empty_grants": switch.empty_grants[o],
            "out_of_turn": switch.out_of_turn[o], "protocol_errors": switch.protocol_errors,
            "pass_changes": switch.pass_changes}


def list_order(policy, size, spacing, **options):
    # backlogged queues of quantum 1 on output 0, announced spacing cycles apart
    switch = Switch(quantum_rule("1"), policy, **options)
    o = 0
    names = "ABC"
    queues = [(0, 5), (1, 1), (2, 3)][:size]
    switch.trace[o] = []
    for i, c in queues:
        switch.announce(i, o, c)
        switch.run_cycles(spacing)
    switch.fill()
    switch.trace[o] = []
    start = switch.cells_run
    switch.run_cycles(4 * 48)
    sequence = [names[queues.index((q >> 3, q & 7))] for q in switch.trace[o]]
    period = sequence[:size]
    ok = len(set(period)) == size and sequence == (period * 48)[:len(sequence)]
    return {"order": "".join(sequence[:12]), "grants": len(sequence), "cells": switch.cells_run - start,
            "round_robin": ok}


THROUGHPUT_CASES = {
    "fill_output_fastest_q1": ("output_fastest", "1"),
    "fill_output_fastest_q64": ("output_fastest", "64"),
    "fill_output_fastest_q4095": ("output_fastest", "4095"),
    "fill_output_fastest_mixed": ("output_fastest", "mixed"),
    "fill_random_q1": ("random", "1"),
    "fill_random_q64": ("random", "64"),
    "fill_random_q4095": ("random", "4095"),
    "fill_random_mixed": ("random", "mixed"),
    "case3_output_fastest": ("output_fastest", "class0"),
    "case3_class_fastest": ("class_fastest", "class0"),
    "case3_random": ("random", "class0"),
}

POLICIES = ("contract", "rotate", "no_first", "age", "one_hold", "oracle",
            "lag_64", "debt_64", "refused_64", "random_64", "behind_64", "swap_64", "short_64", "tier_64", "tier_256", "tier_1024",
            "release_256_64", "release_1024_256",
            "yield_2", "yield_4", "yield_16", "yield_64", "yield_1024")

FILL_CASES = {
    "fills_q1": "1",
    "fills_straddle": "straddle",
    "fills_case3": "class0",
    "fills_mixed": "mixed",
    "fills_by_class": "by_class",
}

PORT_FILL_CASES = {
    "ports_q1": "1",
    "ports_by_class": "by_class",
    "ports_straddle": "straddle",
    "ports_sparse": "sparse",
    "ports_mixed": "mixed",
}

REVIEW_QUANTA = (256, 512, 1024, 2048, 4095)

OTHER_CASES = ("case4_latency", "case4_contention", "burst_latency", "case5_stale", "case5_small_lists",
               "order_two", "order_three")


def run_case(name, policy, seed, rounds=2, fill_count=40, jobs=1, **options):
    started = time.time()
    if name in FILL_CASES:
        result = fills(FILL_CASES[name], policy, fill_count, seed=seed, rounds=rounds, jobs=jobs, **options)
    elif name in PORT_FILL_CASES:
        result = port_fills(PORT_FILL_CASES[name], policy, fill_count, seed=seed, rounds=rounds, jobs=jobs, **options)
    elif name in THROUGHPUT_CASES:
        order, quanta = THROUGHPUT_CASES[name]
        result = backlogged(order, quanta, policy, rounds=rounds, seed=seed, **options)
    elif name == "case3_review_order":
        runs = {q: review_fill(q, policy, rounds=rounds, **options) for q in REVIEW_QUANTA}
        result = {"output_grant_pct_min": min(run[0] for run in runs.values()),
                  "class_share_error_pct": max(run[2] for run in runs.values())}
        for q, run in runs.items():
            result[f"quantum_{q}"] = f"{run[0]:.2f} at output {run[1]}"
    elif name == "case4_latency":
        latencies = [first_grant_latency(policy, offset, **options) for offset in range(32)]
        result = {"latency_min": min(latencies), "latency_max": max(latencies)}
    elif name == "case4_contention":
        latencies = [first_grant_latency(policy, offset, busy_outputs=12, **options) for offset in range(32)]
        result = {"latency_min": min(latencies), "latency_max": max(latencies)}
    elif name == "burst_latency":
        result = {"latencies": burst_latency(policy, **options)}
    elif name == "case5_stale":
        result = stale_entries(policy, **options)
    elif name == "case5_small_lists":
        # the testbench's start phase is not fixed, so each of the four is run
        runs = [stale_small_lists(policy, offset, **options) for offset in range(4)]
        result = {key: [run[key] for run in runs] for key in runs[0]}
    elif name in ("order_two", "order_three"):
        size = 2 if name == "order_two" else 3
        runs = [list_order(policy, size, spacing, **options) for spacing in (0, 5, 23)]
        result = {"order": runs[0]["order"], "round_robin": all(run["round_robin"] for run in runs)}
    else:
        raise SystemExit(f"unknown case {name}")
    result["seconds"] = round(time.time() - started, 1)
    return result


def summary(policy, seed, **options):
    rows = []
    for name in THROUGHPUT_CASES:
        result = run_case(name, policy, seed, **options)
        rows.append((name, f"{result['output_grant_pct_min']:.2f}", f"{result['class_share_error_pct']:.3f}",
                     f"{result['window_pct_min']:.2f}", f"{result['window_share_error_pct']:.2f}",
                     str(result["seconds"])))
    header = ("case", "grant_pct_min", "share_err_pct", "window_pct_min", "window_share_err_pct", "seconds")
    print_table(header, rows)
    print()
    rows = []
    for name in OTHER_CASES:
        result = run_case(name, policy, seed, **options)
        seconds = result.pop("seconds")
        rows.append((name, " ".join(f"{k}={v}" for k, v in result.items()), str(seconds)))
    print_table(("case", "result", "seconds"), rows)


def print_table(header, rows):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    print("  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))))
    for row in rows:
        print("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case")
    parser.add_argument("--policy", default="contract", choices=POLICIES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--fills", type=int, default=40, help="fills of the fills_* and ports_* cases, each with its own seed")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the fills of a fills_* case")
    parser.add_argument("--park-depth", type=int, default=2, help="parked queues per arbiter, 0 moves the head at once")
    parser.add_argument("--response", type=int, default=2,
                        help="cycles from the grant link edge to the edge that transfers the input's next message")
    parser.add_argument("--substitute", action="store_true",
                        help="grant a parked queue in the cell time of a leaving head")
    parser.add_argument("--skip", type=int, default=1, choices=(0, 1, 2),
                        help="entries behind a leaving head that p0 may grant, passing the leaving ones")
    parser.add_argument("--advance", type=int, default=0, choices=(0, 1, 2),
                        help="leaving entries behind the head that the p2 update passes")
    parser.add_argument("--empty-first", action="store_true",
                        help="an empty message leaves the staging FIFO ahead of older messages of other queues")
    parser.add_argument("--staging-depth", type=int, default=STAGING_DEPTH)
    parser.add_argument("--unpark-on-empty", action=argparse.BooleanOptionalAction, default=True,
                        help="empty the list when only parked queues are listed, the oldest parked one becoming head")
    parser.add_argument("--pass-disable", type=lambda text: int(text, 0), default=0, metavar="MASK",
                        help="pass-disable bits from the first cycle, bit o for output o")
    parser.add_argument("--pass-toggle", action="append", default=[], metavar="CYCLE:MASK",
                        help="toggle the pass-disable bits of MASK from CYCLE on, counted from the reset")
    parser.add_argument("--pass-random", type=int, default=0, metavar="PERIOD",
                        help="toggle each pass-disable bit at random, once in PERIOD cycles on average")
    args = parser.parse_args()
    toggles = []
    for item in args.pass_toggle:
        cycle, _, mask = item.partition(":")
        toggles.append((int(cycle, 0), int(mask, 0)))
    options = {"park_depth": args.park_depth, "response": args.response, "substitute": args.substitute,
               "skip": args.skip, "advance": args.advance, "empty_first": args.empty_first,
               "staging_depth": args.staging_depth, "unpark_on_empty": args.unpark_on_empty,
               "pass_disable": args.pass_disable, "pass_toggles": toggles, "pass_random": args.pass_random,
               "pass_seed": args.seed}
    if args.summary or not args.case:
        summary(args.policy, args.seed, **options)
        return 0
    result = run_case(args.case, args.policy, args.seed, args.rounds, args.fills, args.jobs, **options)
    for key, value in result.items():
        print(f"{key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
