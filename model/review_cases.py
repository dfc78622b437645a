import rib_model as model


# STARVATION BY TWO STREAMS

class Streams(model.Traffic):
    """Stop 7 streams to 1, stop 2 streams to 4, stop 0 keeps asking for 3."""

    def __init__(self, phase, seed=1):
        super().__init__(seed)
        self.phase = phase

    def next_dest(self, stop, count):
        return {7: 1, 2: 4, 0: 3}.get(stop)

    def tx_valid(self, stop, cycle):
        if stop == 2:
            return cycle >= self.phase
        if stop == 0:
            return cycle >= 64
        return True


def starvation(buffers, urgency, phase, cycles=4000):
    system = model.System(buffers=buffers, traffic=Streams(phase), urgency=urgency)
    system.run(cycles)
    stream_rate = [len(system.grant_waits[stop]) * 8 / cycles for stop in (7, 2)]
    waits = system.grant_waits[0]
    pending = system.tiles[0].requested
    oldest = cycles - pending[0].request_cycle if pending else 0
    return {
        "granted": len(waits),
        "worst_wait": max(waits + [oldest]),
        "stream_rate": stream_rate,
        "urgent": system.arbiter.urgent_events,
    }


# WAITS AT THE QUEUE HEAD

def head_waits(system, stops):
    arbiter = system.arbiter
    waits = [cycle - head for cycle, stop, _, head in arbiter.granted if stop in stops]
    for stop in stops:
        head = waiting_since(system, stop)
        if head is not None:
            waits.append(system.cycle - head)
    return waits


def waiting_since(system, stop):
    # A head that reached the queue in the last cycle has no start cycle yet.
    arbiter = system.arbiter
    if arbiter.queue[stop] and arbiter.head_since[stop][0] == arbiter.queue[stop][0][1]:
        return arbiter.head_since[stop][1]
    return None


def granted_ahead(system, dest):
    """Most lines of other stops to dest granted while one line waited at its queue head."""
    arbiter = system.arbiter
    grants = [(cycle, stop) for cycle, stop, to, _ in arbiter.granted if to == dest]
    waits = [(head, cycle, stop) for cycle, stop, to, head in arbiter.granted if to == dest]
    for stop in range(model.STOPS):
        head = waiting_since(system, stop)
        if head is not None and arbiter.queue[stop][0][0] == dest:
            waits.append((head, system.cycle, stop))
    return max((sum(1 for cycle, other in grants if other != stop and head <= cycle < end)
                for head, end, stop in waits), default=0)


# SHARED DESTINATION

class SharedDestination(model.Traffic):
    """Stop 0 streams to 6, stops 1, 2 and 7 stream to 0."""

    def next_dest(self, stop, count):
        return {0: 6, 1: 0, 2: 0, 7: 0}.get(stop)


def shared_destination(buffers, cycles=3000):
    system = model.System(buffers=buffers, traffic=SharedDestination())
    system.run(cycles)
    senders = (1, 2, 7)
    waits = []
    for stop in senders:
        waits += system.grant_waits[stop]
        waits += [cycles - line.request_cycle for line in system.tiles[stop].requested]
    return {
        "lines": {stop: system.delivered_from[stop] for stop in senders},
        "worst_wait": max(waits),
        "worst_head_wait": max(head_waits(system, senders)),
        "urgent": system.arbiter.urgent_events,
    }


# SEVEN STOPS TO ONE DESTINATION

class Contenders(model.Traffic):
    """Every other stop streams to 2, and stop 2 sends to 3, 4, 5, 6, 7, 0 and 1 in turn."""

    def next_dest(self, stop, count):
        if stop == 2:
            return (3 + count % 7) % model.STOPS
        return 2


def contenders(buffers, cycles=4000):
    system = model.System(buffers=buffers, traffic=Contenders())
    system.run(cycles)
    senders = [stop for stop in range(model.STOPS) if stop != 2]
    granted = {stop: sum(1 for _, source, dest, _ in system.arbiter.granted if source == stop and dest == 2)
               for stop in senders}
    return {
        "granted": granted,
        "lines": {stop: system.delivered_from[stop] for stop in senders},
        "stop 2 lines": system.delivered_from[2],
        "worst_head_wait": max(head_waits(system, senders)),
        "granted_ahead": granted_ahead(system, 2),
        "urgent": system.arbiter.urgent_events,
    }


# STALLED RECEIVER

class StalledReceiver(model.Traffic):
    """Each stop sends a fixed number of lines to one destination, and stop 0 takes no beat until a set cycle."""

    def __init__(self, plan, stall):
        super().__init__()
        self.plan = plan
        self.stall = stall

    def next_dest(self, stop, count):
        dest, lines = self.plan.get(stop, (None, 0))
        return dest if count < lines else None

    def rx_ready(self, stop, cycle):
        return stop != 0 or cycle >= self.stall


def stalled_receiver(buffers, plan, stall, measured, limit=40000):
    system = model.System(buffers=buffers, traffic=StalledReceiver(plan, stall))
    system.run(measured)
    during = {stop: system.delivered_from[stop] for stop in sorted(plan)}
    done = system.run_until_drained(limit)
    return {"during": during, "drained": done,
            "delivered": system.delivered_lines, "lines": sum(lines for _, lines in plan.values())}


# QUIET PERIOD, THEN EVERY STOP SENDS

class QuietThenBurst(model.Traffic):
    def __init__(self, lines, quiet, hot_spot=None, seed=1):
        super().__init__(seed)
        self.lines = lines
        self.quiet = quiet
        self.hot_spot = hot_spot
        self.plan = {}

    def next_dest(self, stop, count):
        if count >= self.lines:
            return None
        key = (stop, count)
        if key not in self.plan:
            if self.hot_spot is not None and stop != self.hot_spot:
                self.plan[key] = self.hot_spot
            else:
                self.plan[key] = (stop + self.random.randint(1, model.STOPS - 1)) % model.STOPS
        return self.plan[key]

    def tx_valid(self, stop, cycle):
        return cycle >= self.quiet


def quiet_burst(buffers, policy, hot_spot=None, lines=40, quiet=300, limit=20000):
    traffic = QuietThenBurst(lines, quiet, hot_spot)
    system = model.System(buffers=buffers, traffic=traffic, policy=policy)
    system.run(quiet)
    set_aside = max(sum(1 for state in tile.state if state == "recv") for tile in system.tiles)
    done = system.run_until_drained(limit)
    return {"done": done, "delivered": system.delivered_lines, "lines": lines * model.STOPS,
            "set_aside_after_quiet": set_aside}


# BACK-TO-BACK LINES FROM ONE STOP

def back_to_back(buffers, preselect, crossed, lines=60):
    order = [1, 7, 2, 6, 3, 5, 4]
    plan = {0: [order[index % len(order)] for index in range(lines)]}
    if crossed:
        # Lines of stop 7 to stop 1 hold cw segment 0, so stop 0's cw lines are refused
        # by the loop while the direction filter still sees a free slot.
        plan[7] = [1] * lines
    total = sum(len(dests) for dests in plan.values())
    system = model.System(buffers=buffers, traffic=model.Scripted(plan), preselect=preselect)
    try:
        done = system.run_until_drained(20000)
    except model.ModelError as error:
        return {"result": f"error: {error}"}
    if done is None:
        return {"result": f"not drained, {system.delivered_lines} of {total} delivered"}
    return {"result": f"{system.delivered_lines} of {total} delivered once and in order by cycle {done}"}


STALL_OTHERS = {1: (0, 40), 2: (0, 40), 3: (0, 40), 4: (5, 300), 6: (7, 300), 0: (4, 300)}
STALL_ALL = {stop: (0, 40) if stop else (4, 200) for stop in range(model.STOPS)}


def main():
    print("(a) stop 0 to 3 against streams 7 to 1 and 2 to 4, 4000 cycles")
    print(f"{'buffers':>7} {'urgency':>8} {'phases starved':>15} {'worst wait':>11} {'stop 0 lines':>13} "
          f"{'stream lines/8 cyc':>19} {'urgent':>7}")
    for buffers in (2, 3, 4):
        for urgency in (False, True):
            results = [starvation(buffers, urgency, phase) for phase in range(16)]
            starved = sum(1 for result in results if result["granted"] == 0)
            worst = max(result["worst_wait"] for result in results)
            granted = min(result["granted"] for result in results)
            rate = min(min(result["stream_rate"]) for result in results)
            urgent = sum(result["urgent"] for result in results)
            print(f"{buffers:>7} {'on' if urgency else 'off':>8} {starved:>12}/16 {worst:>11} {granted:>13} "
                  f"{rate:>19.2f} {urgent:>7}")

    print()
    print("(b) quiet 300 cycles, then 40 lines from every stop")
    for buffers in (2, 3, 4):
        for policy in ("swap", "element_first", "greedy"):
            for hot_spot in (None, 0):
                result = quiet_burst(buffers, policy, hot_spot)
                traffic = "random" if hot_spot is None else "to stop 0"
                outcome = f"drained at cycle {result['done']}" if result["done"] else \
                    f"hung, {result['delivered']} of {result['lines']} delivered"
                print(f"  LINE_BUFFERS={buffers} policy={policy:<8} {traffic:<9} "
                      f"set aside after quiet {result['set_aside_after_quiet']}: {outcome}")

    print()
    print("(c) 60 back-to-back lines from stop 0, to 1, 7, 2, 6, 3, 5, 4 in turn, alone or while stop 7")
    print("    sends 60 lines to stop 1 (crossed)")
    for buffers in (2, 3, 4):
        for preselect in ("skip", "second", "noskip"):
            for crossed in (False, True):
                result = back_to_back(buffers, preselect, crossed)
                print(f"  LINE_BUFFERS={buffers} pre-select {preselect:<6} {'crossed' if crossed else 'alone':<7}: "
                      f"{result['result']}")

    print()
    print("(d) stops 1, 2 and 7 to stop 0 while stop 0 sends to 6, 3000 cycles")
    for buffers in (2, 3, 4):
        result = shared_destination(buffers)
        lines = ", ".join(f"{stop}: {count}" for stop, count in result["lines"].items())
        print(f"  LINE_BUFFERS={buffers}: lines delivered {lines}, worst wait {result['worst_wait']} "
              f"from request, {result['worst_head_wait']} at the queue head, urgent {result['urgent']} times")

    print()
    print("(e) stops 0, 1, 3, 4, 5, 6 and 7 to stop 2 while stop 2 sends to 3, 4, 5, 6, 7, 0, 1 in turn, 4000 cycles")
    for buffers in (2, 3, 4):
        result = contenders(buffers)
        granted = ", ".join(f"{stop}: {count}" for stop, count in result["granted"].items())
        print(f"  LINE_BUFFERS={buffers}: granted {granted}; stop 2 delivered {result['stop 2 lines']}, "
              f"worst wait at the queue head {result['worst_head_wait']}, at most {result['granted_ahead']} "
              f"lines of other stops granted ahead, urgent {result['urgent']} times")

    print()
    print("(f) stop 0 takes no beat for 2000 cycles while stops 1, 2, 3 send 40 lines each to it and")
    print("    4 to 5, 6 to 7 and 0 to 4 send 300 lines each; then stops 1 to 7 send 40 lines each to")
    print("    stop 0, stalled for 1500 cycles, while stop 0 sends 200 lines to 4")
    for buffers in (2, 3, 4):
        others = stalled_receiver(buffers, STALL_OTHERS, 2000, 1900)
        alone = stalled_receiver(buffers, STALL_ALL, 1500, 1500)
        during = ", ".join(f"{stop}: {others['during'][stop]}" for stop in (4, 6, 0))
        print(f"  LINE_BUFFERS={buffers}: in 1900 stalled cycles lines delivered from {during}, drained at cycle "
              f"{others['drained']} ({others['delivered']} of {others['lines']}); in 1500 cycles stop 0 "
              f"delivered {alone['during'][0]}, drained at cycle {alone['drained']} "
              f"({alone['delivered']} of {alone['lines']})")


if __name__ == "__main__":
    main()
