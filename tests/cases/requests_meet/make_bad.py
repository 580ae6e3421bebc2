#!/usr/bin/env python3
"""Copy the top's RTL with one fault that the requests-meet bench must catch.

clears: a STATUS clear wins over a flag being set, and a write of a lane's
UNDERFLOWS wins over an underflow.
short_wait: ACQUIRE records the marker toggle six cycles after its entry, one
short of the specification's seven.
slow_irq: the interrupt level passes through three more core_clk registers
before the synchronizer.
underflow_count: an underflow of lane K also sets COUNT_FLAG K.
overflow_unmasked: the interrupt level takes the OVERFLOW flags whatever
their IRQ_MASK bits.
overflow_old_mask: the interrupt level takes the OVERFLOW flags with the
IRQ_MASK bits of the cycle before.
hclk_irq: irq passes through one more hclk register after its synchronizer.
lane3_slips: the register file never sees lane 3 in RESET, so SLIPS 3 counts
a grant in a cycle in which lane 3 reads RESET.

Writes the copy under OUT and the file list OUT/files.f.
"""

import argparse
import json
import pathlib
import sys

FAULTS = {
    "clears": {
        "rtl/top/top_register_file.sv": [(
            "status_q <= (status_q & ~status_clear) | status_set;",
            "status_q <= (status_q | status_set) & ~status_clear;",
        )],
        "rtl/lane/lane_registers.sv": [(
            "underflows_q <= underflows_base + {15'd0, underflow};",
            "underflows_q <= (write && (address_q == WORD_UNDERFLOWS)) ? 16'd0 : underflows_q + {15'd0, underflow};",
        )],
    },
    "short_wait": {
        "rtl/lane/lane_control.sv": [(
            "wait_next = 3'd7;",
            "wait_next = 3'd6;",
        )],
    },
    "slow_irq": {
        "rtl/top/top_register_file.sv": [
            (
                "  output logic        irq_level\n);",
                "  output logic        irq_level\n);\n\n  logic [2:0] irq_stages_q;",
            ),
            (
                "      irq_level <= 1'b0;",
                "      irq_level <= 1'b0;\n      irq_stages_q <= '0;",
            ),
            (
                "      irq_level <= irq_enable_q && (status_q & irq_mask_q) != '0;",
                "      irq_stages_q <= {irq_stages_q[1:0], irq_enable_q && (status_q & irq_mask_q) != '0};\n"
                "      irq_level <= irq_stages_q[2];",
            ),
        ],
    },
    "overflow_unmasked": {
        "rtl/top/top_register_file.sv": [(
            "irq_level <= irq_enable_q && (status_q & irq_mask_q) != '0;",
            "irq_level <= irq_enable_q && (status_q & (irq_mask_q | 16'h00f0)) != '0;",
        )],
    },
    "overflow_old_mask": {
        "rtl/top/top_register_file.sv": [
            (
                "  output logic        irq_level\n);",
                "  output logic        irq_level\n);\n\n  logic [15:0] irq_mask_before_q;",
            ),
            (
                "      irq_level <= 1'b0;",
                "      irq_level <= 1'b0;\n      irq_mask_before_q <= '1;",
            ),
            (
                "      irq_level <= irq_enable_q && (status_q & irq_mask_q) != '0;",
                "      irq_mask_before_q <= irq_mask_q;\n"
                "      irq_level <= irq_enable_q && (status_q & {irq_mask_q[15:8], irq_mask_before_q[7:4], irq_mask_q[3:0]}) != '0;",
            ),
        ],
    },
    "hclk_irq": {
        "rtl/top/top_ahb_slave.sv": [
            (
                "  rsmp_sync u_irq_sync (",
                "  logic irq_synced;\n\n  rsmp_sync u_irq_sync (",
            ),
            (
                "    .d     (irq_level),\n    .q     (irq)\n  );",
                "    .d     (irq_level),\n    .q     (irq_synced)\n  );\n\n"
                "  always_ff @(posedge hclk or negedge reset_n)\n"
                "    if (!reset_n)\n      irq <= 1'b0;\n    else\n      irq <= irq_synced;",
            ),
        ],
    },
    "lane3_slips": {
        "rtl/top/rsmp_top.sv": [(
            "assign lane_reset[lane] = delay_state[lane] == 2'd0;",
            "assign lane_reset[lane] = lane == 3 ? 1'b0 : delay_state[lane] == 2'd0;",
        )],
    },
    "underflow_count": {
        "rtl/top/top_register_file.sv": [(
            "delay_underflow, delay_overflow, count_event};",
            "delay_underflow, delay_overflow, count_event | delay_underflow};",
        )],
    },
}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out")
parser.add_argument("--fault", choices=sorted(FAULTS), default="clears")
arguments = parser.parse_args()

changes = FAULTS[arguments.fault]
out = pathlib.Path(arguments.out)
files = json.load(open("designs/rsmp_top.json"))["files"]
listed = []
for name in files:
    text = pathlib.Path(name).read_text()
    for good, bad in changes.get(name, []):
        if text.count(good) != 1:
            sys.exit(f"{name}: the line to change is not where expected")
        text = text.replace(good, bad)
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    listed.append(str(target))
missing = [name for name in changes if name not in files]
if missing:
    sys.exit(f"not in the design's files: {' '.join(missing)}")
(out / "files.f").write_text("\n".join(listed) + "\n")
print(f"{out}: {arguments.fault}")
