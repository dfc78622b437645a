#!/usr/bin/env python3
"""Writes a copy of the RTL with one named fault, for make rule-check-fails.

The faults are the survivors of the sign-off command's mutant check, written as source edits in
every instance of their module (the mutant check drew one instance each). Each changes logic that
the sign-off benches do not tell apart at the ports. make rule-check-fails expects the rule checks of
tb/rule_checks.sv to refuse every fault but pool_keep and pool_closed_receive, whose states no run
reaches (runs/rule_checks.rst). An edit that does not apply exactly once stops the script.
"""
import re
import shutil
import sys
from pathlib import Path


def once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"rule_faults: {what}: expected one match, found {count}")
    return text.replace(old, new)


def function(text, name):
    match = re.search(r"  function automatic logic(?: \[[^\]]*\])? " + name + r"\(.*?endfunction\n", text, re.S)
    if not match:
        sys.exit(f"rule_faults: function {name} not found")
    return match.group(0)


def faulty_allocate(text, callee, faulty_callee, edit_old, edit_new, instance_old, instance_new):
    """Copies allocate() and one decision function, edits the copy, and points one instance at it."""
    decision = function(text, callee)
    decision_fault = once(decision.replace(callee + "(", faulty_callee + "(", 1), edit_old, edit_new, faulty_callee)
    allocate = function(text, "allocate")
    allocate_fault = allocate.replace("allocate(", "allocate_fault(", 1).replace(callee + "(", faulty_callee + "(")
    text = once(text, allocate, allocate + "\n" + decision_fault + "\n" + allocate_fault, "allocate")
    return once(text, instance_old, instance_new, "allocation instance")


def pool_drain_count(text):
    # Bit 1 of the receive count stuck at 1 in 'receive_count < LINE_BUFFERS - 1' of the
    # set-aside decision, in the allocation for a cycle that drains beat 7 only.
    return faulty_allocate(
        text, "takes_receive", "takes_receive_fault",
        "| (~keep & (receive_count < LINE_BUFFERS - 1)", "| (~keep & ((receive_count | 2) < LINE_BUFFERS - 1)",
        "assign {set_aside_drain, offer_drain} = allocate(", "assign {set_aside_drain, offer_drain} = allocate_fault(")


def pool_keep(text):
    # 'from_send | (receive_count >= LINE_BUFFERS - 2)' stuck at 1 in the give decision, in the
    # allocation for a cycle with no drain of beat 7 only.
    return faulty_allocate(
        text, "takes_send", "takes_send_fault",
        "keep = from_send | (receive_count >= LINE_BUFFERS - 2);", "keep = 1'b1;",
        "assign {set_aside_stay, offer_stay} = allocate(", "assign {set_aside_stay, offer_stay} = allocate_fault(")


def receive_stuck(text, form, slot):
    """'recent | from_receive' stuck at 1 in one set-aside decision of buffer 1, drain allocation only."""
    decision = function(text, "takes_receive")
    decision_fault = once(decision.replace("takes_receive(", "takes_receive_fault(", 1),
                          "spare & (recent | from_receive));", "spare & 1'b1);", "takes_receive_fault")
    allocate = function(text, "allocate")
    allocate_fault = once(allocate.replace("allocate(", "allocate_fault(", 1),
                          f"receive_{form}[buffer] = takes_receive(",
                          f"receive_{form}[buffer] = (buffer == 1) ? takes_receive_fault(receive_count, {slot},"
                          " from_send[buffer], from_receive[buffer], recent, spare) : takes_receive(",
                          f"{form} decision")
    text = once(text, allocate, allocate + "\n" + decision_fault + "\n" + allocate_fault, "allocate")
    return once(text, "assign {set_aside_drain, offer_drain} = allocate(",
                "assign {set_aside_drain, offer_drain} = allocate_fault(", "allocation instance")


def pool_closed_receive(text):
    # The decision taken after a lower free buffer was given, so with the slot closed.
    return receive_stuck(text, "closed", "1'b0")


def pool_open_receive(text):
    # The same change in the decision taken when no lower buffer was given. It is not a survivor.
    # make proof-survivor14-fails uses it as a twin of pool_closed_receive whose state is reached.
    return receive_stuck(text, "open", "open")


def pool_origin_receive(text):
    # Bit 1 of send_state stuck at 0 in '~send_state' of origin_receive.
    return once(text, "assign origin_receive = receive_state | (~send_state & role_receive);",
                "assign origin_receive = receive_state | (~(send_state & ~LINE_BUFFERS'(2)) & role_receive);",
                "origin_receive")


def grant_ring_load(text):
    # Stop 3's pop stuck at 1 as the load condition of its grant ring register.
    return once(text, "      if (pop[stop]) begin\n        grant_ring[stop]",
                "      if (pop[stop] | (stop == 3)) begin\n        grant_ring[stop]", "grant ring load")


def row_clock(text):
    # The clock of row 3's clock gate inverted, in every line buffer.
    return once(text, "      .clk         (clk),\n      .enable      (write & write_row[row]),",
                "      .clk         ((row == 3) ? ~clk : clk),\n      .enable      (write & write_row[row]),",
                "row gate clock")


def credit_order(text):
    # Every destination's credit-order pointer held at stop 0.
    return once(text, "      end else if ((pop != '0) && loop_dest[dest]) begin\n        order_q[dest] <= after_pop;",
                "      end else if ((pop != '0) && loop_dest[dest]) begin\n        order_q[dest] <= '1;", "credit order")


def urgency_off(text):
    # No stop ever becomes urgent.
    return once(text, "assign waited[stop] = ready[stop] && !pop[stop] && (wait_q[stop] == WAIT_W'(WAIT_LIMIT));",
                "assign waited[stop] = 1'b0;", "urgency off")

FAULTS = {
    "pool_drain_count": ("rib_buffer_pool.sv", pool_drain_count),
    "pool_keep": ("rib_buffer_pool.sv", pool_keep),
    "pool_closed_receive": ("rib_buffer_pool.sv", pool_closed_receive),
    "pool_open_receive": ("rib_buffer_pool.sv", pool_open_receive),
    "pool_origin_receive": ("rib_buffer_pool.sv", pool_origin_receive),
    "grant_ring_load": ("rib_grant_loop.sv", grant_ring_load),
    "row_clock": ("rib_line_buffer.sv", row_clock),
    "credit_order": ("rib_preselect.sv", credit_order),
    "urgency_off": ("rib_grant_loop.sv", urgency_off),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit("usage: rule_faults.py {" + ",".join(FAULTS) + "} RTL_DIR OUT_DIR")
    name, source, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.sv"):
        shutil.copy(path, out / path.name)
    file_name, edit = FAULTS[name]
    text = (source / file_name).read_text()
    changed = edit(text)
    if changed == text:
        sys.exit(f"rule_faults: {name} changed nothing")
    (out / file_name).write_text(changed)
    print(f"rule_faults: {name} written to {out / file_name}")


if __name__ == "__main__":
    main()
