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


def starvation(buffers, mode, phase, cycles=4000):
    system = model.System(buffers=buffers, traffic=Streams(phase), anti_starvation=mode)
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


# SHARED DESTINATION

class SharedDestination(model.Traffic):
    """Stop 0 streams to 6, stops 1, 2 and 7 stream to 0."""

    def next_dest(self, stop, count):
        return {0: 6, 1: 0, 2: 0, 7: 0}.get(stop)


def shared_destination(buffers, credit_filter, cycles=3000):
    system = model.System(buffers=buffers, traffic=SharedDestination(), credit_filter=credit_filter,
                          anti_starvation="stall")
    system.run(cycles)
    waits = []
    for stop in (1, 2, 7):
        waits += system.grant_waits[stop]
        waits += [cycles - line.request_cycle for line in system.tiles[stop].requested]
    return {
        "lines": {stop: len(system.grant_waits[stop]) for stop in (1, 2, 7)},
        "worst_wait": max(waits),
        "urgent": system.arbiter.urgent_events,
    }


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

class StalledScript(model.Scripted):
    """Scripted lines, with stop 1 taking a beat only one cycle in eight."""

    def rx_ready(self, stop, cycle):
        return stop != 1 or cycle % 8 == 0


def back_to_back(buffers, preselect, slow, lines=60):
    if slow:
        # Lines to the slow stop 1 wait for credit while the line behind them could go.
        order = [1, 7, 1, 2, 1, 6, 3, 5, 4]
    else:
        order = [1, 7, 2, 6, 3, 5, 4]
    plan = {0: [order[index % len(order)] for index in range(lines)]}
    traffic = StalledScript(plan) if slow else model.Scripted(plan)
    system = model.System(buffers=buffers, traffic=traffic, preselect=preselect)
    try:
        done = system.run_until_drained(20000)
    except model.ModelError as error:
        return {"result": f"error: {error}"}
    if done is None:
        return {"result": f"not drained, {system.delivered_lines} of {lines} delivered"}
    return {"result": f"{system.delivered_lines} of {lines} delivered once and in order by cycle {done}"}


def main():
    print("(a) stop 0 to 3 against streams 7 to 1 and 2 to 4, 4000 cycles")
    print(f"{'buffers':>7} {'rule':>8} {'phases starved':>15} {'worst wait':>11} {'stop 0 lines':>13} "
          f"{'stream lines/8 cyc':>19}")
    for buffers in (2, 3, 4):
        for mode in ("none", "stall", "reserve"):
            results = [starvation(buffers, mode, phase) for phase in range(16)]
            starved = sum(1 for result in results if result["granted"] == 0)
            worst = max(result["worst_wait"] for result in results)
            granted = min(result["granted"] for result in results)
            rate = min(min(result["stream_rate"]) for result in results)
            print(f"{buffers:>7} {mode:>8} {starved:>12}/16 {worst:>11} {granted:>13} {rate:>19.2f}")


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
    print("(c) 60 back-to-back lines from stop 0, to 1, 7, 2, 6, 3, 5, 4 in turn (fast), or to")
    print("    1, 7, 1, 2, 1, 6, 3, 5, 4 in turn with stop 1 taking one beat in eight (slow)")
    for buffers in (2, 3, 4):
        for preselect in ("skip", "second", "noskip"):
            for slow in (False, True):
                result = back_to_back(buffers, preselect, slow)
                print(f"  LINE_BUFFERS={buffers} pre-select {preselect:<6} {'slow' if slow else 'fast'}: "
                      f"{result['result']}")
    print()
    print("(d) stops 1, 2 and 7 to stop 0 while stop 0 sends to 6, 3000 cycles")
    for buffers in (2, 3, 4):
        for credit_filter in (False, True):
            result = shared_destination(buffers, credit_filter)
            lines = ", ".join(f"{stop}: {count}" for stop, count in result["lines"].items())
            print(f"  LINE_BUFFERS={buffers} credit filter {'on ' if credit_filter else 'off'}: lines {lines}, "
                  f"worst wait {result['worst_wait']}, urgent {result['urgent']} times")


if __name__ == "__main__":
    main()
