Aucilla-RIB design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault shown by a failing case, with the fix now
in the specification, or the reason for none, and the test or run that covers
it. Rows DR-1 to DR-10 are the findings on the first plan. Rows R-1 to R-5 are
cases found in the plan as fixed, and they were handled the same way.

Severity H means that a requirement or sign-off is missed or data is lost, and
M means a likely late redesign.

Bench runs are ``make bench`` runs of ``tb/aucilla_rib_tb.sv``, named by their
``+test`` value. Model runs are ``python3 model/review_cases.py`` (review
cases), ``python3 model/rib_model.py --table --starts 5`` (model table) and
``make murphi`` (Murphi runs, named as in ``model/README.rst``). The four-state
run is ``make xcheck``.

.. list-table::
   :header-rows: 1
   :widths: 6 5 30 30 29

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - H
     - Stop 0 queues line A (to 1), then B (to 7). The pre-select latches A
       again while A is in the grant loop, so A is granted twice, stop 1's
       credit is spent twice and the second pop removes B.
     - The pre-select skips the stop whose entry is in the loop. An entry
       leaves its queue only when granted, and the credit check is made in
       the loop against its own updated count.
     - Murphi runs "grant pipeline, skip the stop in the loop" (passes) and
       "grant pipeline, no bypass" (fails as expected). Review case
       "Back-to-back lines". Bench run back_to_back, scoreboarded for
       exactly-once delivery.
   * - DR-2
     - H
     - At 3 buffers stop 2 starts an outgoing line while grants 1 to 2 and
       3 to 2 in consecutive cycles count the same buffer. One arriving line
       overwrites the outgoing line with valid check bits.
     - The tile owns its pool and sends one credit per buffer set aside for
       receiving. The element writes only buffers not set aside.
     - Murphi runs "transfer protocol" (passes) and "transfer protocol,
       claim may take a credited buffer" (fails as expected). Bench run
       hotspot.
   * - DR-3
     - H
     - Line L1 lands in buffer b, the element takes three beats and then
       stalls for ten cycles. L2, granted into b on the assumption of
       full-rate drain, overwrites beats 3 to 7, and the element gets a mixed
       line with no error.
     - Rows are reused on the send side only. A receive buffer is held until
       beat 7 has been loaded into the output register.
     - Bench run stalls, with random ``elem_rx_ready`` stalls under full
       traffic.
   * - DR-4
     - H
     - Eight 128-bit element ports and one grant per cycle bound delivery at
       128 bytes per cycle, so 160 bytes per cycle is impossible. A count of
       held transfers rises with added latency while no more data moves.
     - The target is the concurrency count on the shortest schedule, which
       has no idle cycle. Delivered bytes are measured beside it, and the
       specification states that 160 bytes per cycle is not reachable with
       these ports.
     - Bench run nearest, which prints both figures. Model table (109.7 bytes
       per cycle at 4 buffers). Open: 160 bytes per cycle is not reached at
       any buffer count, and the goal stays open.
   * - DR-5
     - H
     - If the first synthesis gives 25,200 cells at 3 buffers, 2 buffers
       (about 23,500) is chosen, which gives about 8 transfers against a goal
       fixed at 10.
     - ``LINE_BUFFERS`` is chosen by cell count, and is 4 (20,531 cells
       against 17,051 at 3). The expected figures of about 10 at 3 and 12 at
       4 are not reachable on this schedule, because a nearest-neighbour
       transfer holds its segments 11 cycles and the buffers set the grant
       rate.
     - Model table (4.71, 5.87 and 10.08 at 2, 3 and 4 buffers, every
       element starting in cycle 0). Bench run nearest at 4 buffers measures
       9.14 to 10.30 over 17 start sets, so the locked goal of at least 10 is
       missed at 3 of them (specification, Throughput from the reference
       model, gives the cause). Ten at 3 buffers and twelve at 4 are not
       reachable.
   * - DR-6
     - H
     - The divider flop is in the ring domain. With ``rst_n`` alone asserted
       its enable is constant, so axi_clk runs at 1.06 GHz (AXI inputs miss
       by about 50 ps) or stops, and if both resets are then released
       together the AXI reset pipeline sees no edge. With no reset the
       divider is unknown.
     - axi_clk stops low while ``rst_n`` is asserted, because the divider is
       reset from the ring reset, the only reset of its domain. It never runs
       at the ring rate. ``ring_ready`` holds AXI writes until 3 cycles after
       the spine leaves reset. At power-on ``rst_n`` is released first and
       ``s_axi_aresetn`` at least 8 clk cycles later.
     - Bench runs ring_reset and axi_reset, which check the period of
       ``axi_clk_out`` and an access in the first cycle after each reset.
       ``make xcheck``.
   * - DR-7
     - H
     - Nearest-neighbour traffic uses 8 of 32 segments per cycle, while a
       legal mix of 3-, 3- and 2-hop transfers per ring uses about 21, so
       ring registers and turnaround repeaters toggle 2.7 times as often.
       Power and IR drop would be signed off low.
     - The workload run is a multi-hop mix with random data, every stop
       injecting and draining and one command per cycle. Nearest-neighbour
       traffic is a separate run.
     - Bench run workload (``peak_transfers``). Partial: the run reaches a
       peak of 11 transfers at once and an average of 6.5 (bench figures,
       the peak an estimate from the ports) against 12 that the arbiter
       allows, so power and IR drop at this workload sit slightly below the
       arbiter-limited peak. The power and IR checks have not run yet.
   * - DR-8
     - M
     - Corrected errors on beats 3 and 4 come in consecutive clk cycles and an
       AXI-domain counter sees one. An arm bit cleared from the AXI side stays
       set one cycle too long and flips two beats. A cycle counter on axi_clk
       halves the count.
     - Every counter, status bit and one-shot that ring logic updates is a
       clk register. AXI writes reach it as one-cycle clk strobes.
     - Bench runs ecc and axi_regs. Partial: errors on consecutive beats of
       one line cannot be produced from the ports, because one AXI write arms
       one beat, so the counter path is tested with errors a few beats apart
       (ecc, including two back-to-back arms). A clear in the same cycle as an
       event is checked only for CYCLE_COUNT in axi_regs, to within two
       cycles. A clear of ECC_COUNT_n on the edge of an error pulse is not
       produced.
   * - DR-9
     - M
     - The elements are balanced to 595 ps and our port registers to about
       500 ps. An element input leaves 465 ps inside where sign-off grants
       560 ps, and a registered output changes about 57 ps before the
       element's edge and misses hold.
     - The SDC corrects the port delays by the difference between 595 ps
       and the registers' mean arrival (see R-1). The registers sit at the
       tiles' mean, about 500 ps at SS, since all flops must stay within
       100 ps of each other.
     - Sign-off timing at both levels with the offsets of
       ``constraints/aucilla_rib.sdc`` and ``constraints/rib_tile.sdc``. Not
       run yet, and the flat timing script is not written yet.
   * - DR-10
     - M
     - Scan swaps about 4,190 flops from DFFHQNx1 (0.292 um2) to SDFHx1
       (0.365 um2), adding 306 um2 to a 3,372 um2 budget, so the first
       placement is at 56.7%.
     - The tile outline is sized from the synthesized area with every flop
       counted as its scan flop, plus clock gates and lockup latches.
     - ``scripts/check_floorplan.py`` in CI (``make tile-check``). The tile
       run at 3 buffers placed at 51.9%. The run at 4 buffers is in progress.
   * - R-1
     - H
     - The DR-9 correction added to the output minimum delay. A register at
       500 ps whose output changes 55 ps before the element's 595 ps edge
       then passes hold against +95 ps.
     - The SDC subtracts the difference between 595 ps and our mean arrival
       from the output minimum delay, and adds it to the input maximum.
     - One output path checked by hand against a 595 ps capture clock (in the
       interface document). Sign-off timing, not run yet.
   * - R-2
     - H
     - With the option of pre-selecting a stop's second entry while its first
       is in the loop, the second can be granted before the first. The tile
       sends its oldest line on each grant, so the first line goes out on the
       ring and segments reserved for the second.
     - The second-entry option is deleted. The pre-select always skips the
       stop in the loop.
     - Murphi run "grant pipeline, take the second entry" (fails as
       expected). Review case "Back-to-back lines". Bench run back_to_back.
   * - R-3
     - H
     - Stop 0 wants stop 3 on cw (segments 0 to 2). Periodic streams from
       stop 7 to 1 and from stop 2 to 4 keep segment 0 or 2 busy on both cw
       rings whenever stop 0's entry is in the loop, so it is refused for
       ever.
     - A head that has been ready for 31 cycles makes its stop urgent, in
       turn with other such stops. The pre-select then considers only it and
       the loop refuses every other entry until it is granted.
     - Review case "Starvation by two streams" (worst wait 70 cycles at 4
       buffers). Bench run starvation, which checks the wait of stop 0's lines
       against a bound.
   * - R-4
     - H
     - A stop whose element is idle sets aside its whole pool. Credits cannot
       be withdrawn, so if no line comes to it, its element can never send.
     - At most ``LINE_BUFFERS - 1`` buffers are receiving, counting those set
       aside, filling and draining, and the swap rule sets a buffer aside
       beyond the first only when a line has arrived within 32 cycles or
       the buffer last received a line.
     - Murphi runs "transfer protocol" (liveness holds) and "transfer
       protocol, every buffer may be set aside" (liveness fails as
       expected). Review case "Quiet period". Bench runs hotspot and
       workload.
   * - R-5
     - H
     - The AXI master's clock arrival was undefined, so the ``s_axi_*`` ports
       could sign off clean against our own arrival and fail hold against a
       master clocked later.
     - The AXI master's flops are specified at 595 ps from the clk pin like
       the elements'. The ``s_axi_*`` delays are referred to ``axi_clk_out``
       at its port and include the offset 595 ps less its arrival.
     - Sign-off timing at the top, not run yet.
