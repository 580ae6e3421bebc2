#!/usr/bin/env python3
"""Copy the sources with one fault of CTRL.LOCK.

The RTL faults are written as the copy's RTL with the file list OUT/files.f:
skew_limit_unlocked, epoch_len_unlocked, epoch_load_unlocked: a write to the
register is taken while LOCK is set.
hresetn_clears: LOCK is cleared by hresetn as well as by the core reset.
reset_keeps: the core reset leaves LOCK as it is.
power_on_clears: LOCK is cleared only while core_rst_n and hresetn are both
asserted, as at power-on, so the core reset alone leaves it.
drops_irq_en, drops_resync_arm: a CTRL write with bit 2 set writes 0 into
IRQ_EN or RESYNC_ARM.
no_readback: CTRL bit 2 reads 0.
zero_write_clears: a CTRL write with bit 2 at 0 clears LOCK.
any_write_locks: a CTRL write with bit 2 at 0 sets LOCK.
irq_mask_locked, ctrl_locked, skew_max_locked, status_locked: LOCK also
refuses writes to IRQ_MASK, to CTRL's RESYNC_ARM and IRQ_EN, to SKEW_MAX and
to STATUS.
lane_writes_locked: LOCK also refuses every write to the lanes' registers, as
a gate on the lane requests in the top.
lane_clears_locked: LOCK also refuses the OVERFLOWS and UNDERFLOWS clears of
lane 3.
lock_set_late: LOCK is set one edge after its CTRL write, from a flop that
hresetn clears as well as the core reset, so hresetn right after the write's
edge loses it.
request_kept: the core half keeps the request it holds through its reset
and performs it after the release.

The model faults (model_*) copy the model and its self-test to OUT, with the
same kinds of fault in the model.
"""

import argparse
import json
import pathlib
import shutil
import sys

REGISTER_FILE = "rtl/top/top_register_file.sv"
TOP = "rtl/top/rsmp_top.sv"
MODEL = "model/rsmp_model.py"
REGISTER_ACCESS = "rtl/top/top_register_access.sv"

# LOCK brought out of the register file to gate the lane requests with
LOCK_OUT = {
    REGISTER_FILE: [
        (
            "  output logic        irq_level\n);",
            "  output logic        irq_level,\n  output logic        locked\n);",
        ),
        ("  logic              lock_q;\n", "  logic              lock_q;\n\n  assign locked = lock_q;\n"),
    ],
    TOP: [
        ("  logic             irq_level;\n", "  logic             irq_level;\n  logic             locked;\n"),
        (
            "    .irq_level       (irq_level)\n  );",
            "    .irq_level       (irq_level),\n    .locked          (locked)\n  );",
        ),
    ],
}

# a reset that hresetn asserts as well as the core reset, brought into the register file
LOCK_RESET_PORT = (
    "  input  logic        reset_n,\n",
    "  input  logic        reset_n,\n  input  logic        lock_reset_n,\n",
)
LOCK_RESET_TOP = (
    "    .reset_n         (core_reset_n),\n    .access_write    (access_write),\n",
    "    .reset_n         (core_reset_n),\n    .lock_reset_n    (core_reset_n & hresetn),\n"
    "    .access_write    (access_write),\n",
)


def lane_gate(lanes, condition):
    changes = {name: list(items) for name, items in LOCK_OUT.items()}
    for lane in lanes:
        changes[TOP].append((
            f"    .reg_valid                 (lane_request[{lane}]),\n",
            f"    .reg_valid                 (lane_request[{lane}] && !(lane_write && locked{condition})),\n",
        ))
    return changes


RTL_FAULTS = {
    "skew_limit_unlocked": {REGISTER_FILE: [(
        "access_address == WORD_SKEW_LIMIT && !lock_q)",
        "access_address == WORD_SKEW_LIMIT)",
    )]},
    "epoch_len_unlocked": {REGISTER_FILE: [(
        "access_address == WORD_EPOCH_LEN && !lock_q)",
        "access_address == WORD_EPOCH_LEN)",
    )]},
    "epoch_load_unlocked": {REGISTER_FILE: [(
        "access_address == WORD_EPOCH_LOAD && !lock_q)",
        "access_address == WORD_EPOCH_LOAD)",
    )]},
    "hresetn_clears": {
        REGISTER_FILE: [
            LOCK_RESET_PORT,
            (
                "      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
                "        lock_q <= 1'b1;\n      end\n",
                "      if (!lock_reset_n) begin\n        lock_q <= 1'b0;\n"
                "      end else if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
                "        lock_q <= 1'b1;\n      end\n",
            ),
        ],
        TOP: [LOCK_RESET_TOP],
    },
    "reset_keeps": {REGISTER_FILE: [(
        "      lock_q <= 1'b0;\n",
        "",
    )]},
    "power_on_clears": {
        REGISTER_FILE: [
            LOCK_RESET_PORT,
            ("      lock_q <= 1'b0;\n", ""),
            (
                "      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
                "        lock_q <= 1'b1;\n      end\n",
                "",
            ),
            (
                "  // status, time stamps and counters\n",
                "  always_ff @(posedge clk or negedge lock_reset_n) begin\n"
                "    if (!lock_reset_n) begin\n      lock_q <= 1'b0;\n"
                "    end else if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
                "      lock_q <= 1'b1;\n    end\n  end\n\n  // status, time stamps and counters\n",
            ),
        ],
        TOP: [(
            "    .reset_n         (core_reset_n),\n    .access_write    (access_write),\n",
            "    .reset_n         (core_reset_n),\n    .lock_reset_n    (core_rst_n | hresetn),\n"
            "    .access_write    (access_write),\n",
        )],
    },
    "drops_irq_en": {REGISTER_FILE: [(
        "irq_enable_q <= access_wdata[1];",
        "irq_enable_q <= access_wdata[1] && !access_wdata[2];",
    )]},
    "drops_resync_arm": {REGISTER_FILE: [(
        "resync_arm <= access_wdata[0];",
        "resync_arm <= access_wdata[0] && !access_wdata[2];",
    )]},
    "no_readback": {REGISTER_FILE: [(
        "{29'd0, lock_q, irq_enable_q, resync_arm}",
        "{29'd0, 1'b0, irq_enable_q, resync_arm}",
    )]},
    "zero_write_clears": {REGISTER_FILE: [(
        "      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
        "        lock_q <= 1'b1;\n",
        "      if (access_write && access_address == WORD_CTRL) begin\n"
        "        lock_q <= access_wdata[2];\n",
    )]},
    "any_write_locks": {REGISTER_FILE: [(
        "access_address == WORD_CTRL && access_wdata[2]) begin",
        "access_address == WORD_CTRL) begin",
    )]},
    "irq_mask_locked": {REGISTER_FILE: [(
        "access_address == WORD_IRQ_MASK) begin",
        "access_address == WORD_IRQ_MASK && !lock_q) begin",
    )]},
    "ctrl_locked": {REGISTER_FILE: [(
        "      if (access_write && access_address == WORD_CTRL) begin\n        resync_arm <= access_wdata[0];",
        "      if (access_write && access_address == WORD_CTRL && !lock_q) begin\n        resync_arm <= access_wdata[0];",
    )]},
    "skew_max_locked": {REGISTER_FILE: [(
        "access_address == WORD_SKEW_MAX) begin",
        "access_address == WORD_SKEW_MAX && !lock_q) begin",
    )]},
    "status_locked": {REGISTER_FILE: [(
        "access_write && access_address == WORD_STATUS ?",
        "access_write && access_address == WORD_STATUS && !lock_q ?",
    )]},
    "lane_writes_locked": lane_gate(range(4), ""),
    "lane_clears_locked": lane_gate([3], " && (lane_address == 4'd3 || lane_address == 4'd4)"),
    "lock_set_late": {
        REGISTER_FILE: [
            LOCK_RESET_PORT,
            (
                "  // control registers\n",
                "  logic lock_request_q;\n\n"
                "  always_ff @(posedge clk or negedge lock_reset_n) begin\n"
                "    if (!lock_reset_n) begin\n      lock_request_q <= 1'b0;\n    end else begin\n"
                "      lock_request_q <= access_write && access_address == WORD_CTRL && access_wdata[2];\n"
                "    end\n  end\n\n  // control registers\n",
            ),
            (
                "      if (access_write && access_address == WORD_CTRL && access_wdata[2]) begin\n"
                "        lock_q <= 1'b1;\n",
                "      if (lock_request_q) begin\n        lock_q <= 1'b1;\n",
            ),
        ],
        TOP: [LOCK_RESET_TOP],
    },
    "request_kept": {REGISTER_ACCESS: [
        (
            "      request_seen_q <= 1'b0;\n      access_address <= '0;\n      write_q <= 1'b0;\n"
            "      access_wdata <= '0;\n",
            "      request_seen_q <= 1'b0;\n",
        ),
        ("      step_q <= '0;\n", ""),
    ]},
}

MODEL_FAULTS = {
    "model_skew_limit_unlocked": [(
        "LOCKED_REGISTERS = (AHB_EPOCH_LEN, AHB_EPOCH_LOAD, AHB_SKEW_LIMIT)",
        "LOCKED_REGISTERS = (AHB_EPOCH_LEN, AHB_EPOCH_LOAD)",
    )],
    "model_no_readback": [(
        " | (CTRL_LOCK if self.lock else 0)",
        "",
    )],
    "model_zero_write_clears": [(
        "self.lock = int(self.lock or bool(data & CTRL_LOCK))",
        "self.lock = int(bool(data & CTRL_LOCK))",
    )],
    "model_reset_keeps": [(
        "        self.lock = 0\n",
        "        self.lock = getattr(self, \"lock\", 0)\n",
    )],
    "model_drops_irq_en": [(
        "self.irq_en = int(bool(data & CTRL_IRQ_EN))",
        "self.irq_en = int(bool(data & CTRL_IRQ_EN) and not data & CTRL_LOCK)",
    )],
}


def change(text, changes, name):
    for good, bad in changes:
        if text.count(good) != 1:
            sys.exit(f"{name}: the text to change is not where expected: {good.splitlines()[0]!r}")
        text = text.replace(good, bad)
    return text


def rtl_fault(source, out, changes):
    files = json.load(open(source / "designs" / "rsmp_top.json"))["files"]
    missing = [name for name in changes if name not in files]
    if missing:
        sys.exit(f"not in the design's files: {' '.join(missing)}")
    listed = []
    for name in files:
        text = change((source / name).read_text(), changes.get(name, []), name)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")


def model_fault(source, out, changes):
    for folder in ("model", "tests"):
        shutil.rmtree(out / folder, ignore_errors=True)
        shutil.copytree(source / folder, out / folder)
    path = out / MODEL
    path.write_text(change(path.read_text(), changes, MODEL))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the repository's root or a copy of it")
    parser.add_argument("out")
    parser.add_argument("--fault", required=True, choices=sorted(RTL_FAULTS) + sorted(MODEL_FAULTS))
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.fault in RTL_FAULTS:
        rtl_fault(source, out, RTL_FAULTS[arguments.fault])
    else:
        model_fault(source, out, MODEL_FAULTS[arguments.fault])
    print(f"{out}: {arguments.fault}")


if __name__ == "__main__":
    main()
