#!/usr/bin/env python3
"""Copy the sources with one fault in a register write that the compared cases depend on.

The RTL faults are written as the copy's RTL with the file list OUT/files.f:
epoch_len_as_written: an EPOCH_LEN write below 511 is stored as written.
lock_refuses_nothing: EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT take writes while
LOCK is set.

The model faults copy the model and tests/ to OUT with the same kind of fault
in the model, and write the expectation of the case that depends on it again
with that model:
model_epoch_len_as_written: epoch_minimum.
model_lock_open: resync.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

REGISTER_FILE = "rtl/top/top_register_file.sv"
MODEL = "model/rsmp_model.py"

RTL_FAULTS = {
    "epoch_len_as_written": [(
        "epoch_len <= access_wdata[11:0] < EPOCH_LEN_MINIMUM ? EPOCH_LEN_MINIMUM : access_wdata[11:0];",
        "epoch_len <= access_wdata[11:0];",
    )],
    "lock_refuses_nothing": [
        ("access_address == WORD_EPOCH_LEN && !lock_q)", "access_address == WORD_EPOCH_LEN)"),
        ("access_address == WORD_EPOCH_LOAD && !lock_q)", "access_address == WORD_EPOCH_LOAD)"),
        ("access_address == WORD_SKEW_LIMIT && !lock_q)", "access_address == WORD_SKEW_LIMIT)"),
    ],
}

MODEL_FAULTS = {
    "model_epoch_len_as_written": ("epoch_minimum", [(
        "self.epoch_len = max(data & 0xFFF, EPOCH_LEN_MINIMUM)",
        "self.epoch_len = data & 0xFFF",
    )]),
    "model_lock_open": ("resync", [(
        "        if self.lock and address in LOCKED_REGISTERS:\n            return\n",
        "",
    )]),
}


def change(text, changes, name):
    for good, bad in changes:
        if text.count(good) != 1:
            sys.exit(f"{name}: the text to change is not where expected: {good.splitlines()[0]!r}")
        text = text.replace(good, bad)
    return text


def rtl_fault(source, out, changes):
    files = json.load(open(source / "designs" / "rsmp_top.json"))["files"]
    if REGISTER_FILE not in files:
        sys.exit(f"not in the design's files: {REGISTER_FILE}")
    listed = []
    for name in files:
        text = (source / name).read_text()
        if name == REGISTER_FILE:
            text = change(text, changes, name)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(str(target))
    (out / "files.f").write_text("\n".join(listed) + "\n")


def model_fault(source, out, case, changes):
    for folder in ("model", "tests"):
        shutil.rmtree(out / folder, ignore_errors=True)
        shutil.copytree(source / folder, out / folder)
    path = out / MODEL
    path.write_text(change(path.read_text(), changes, MODEL))
    subprocess.run([sys.executable, str(out / "model" / "expect.py"), str(out / "tests" / "cases" / case)],
                   check=True, stdout=subprocess.DEVNULL)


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
        model_fault(source, out, *MODEL_FAULTS[arguments.fault])
    print(f"{out}: {arguments.fault}")


if __name__ == "__main__":
    main()
