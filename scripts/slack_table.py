#!/usr/bin/env python3
"""Worst setup, hold and slew of one sign-off run, by mode and corner, for the run records.

Reads the timing reports that `signoff run` leaves in its out folder (timing/MODE/CORNER/sta.tsv
and max_slew.rpt) and prints, for each mode and corner: the worst setup slack (output paths included), the worst hold
slack of paths that start at a register or macro and of paths that start at an input port, and
the worst slew. It judges nothing; sign-off's own verdict stands. A missing report, an unparsed
slew line or a mode or corner without hold paths is an error.

    python3 scripts/slack_table.py build/signoff/base
"""
import pathlib
import re
import sys


def summarize(corner_dir):
    tsv = corner_dir / "sta.tsv"
    slew_report = corner_dir / "max_slew.rpt"
    rows = [line.split("\t") for line in tsv.read_text().splitlines()]
    ports = {fields[1] for fields in rows if fields[0] == "port"}
    setup = None
    hold = {"register": None, "port": None}
    for fields in rows:
        if fields[0] == "slack" and len(fields) >= 7:
            side, check, value, start = fields[1], fields[2], float(fields[4]), fields[6]
            if side == "max" and check in ("setup", "output setup"):
                setup = value if setup is None else min(setup, value)
            elif side == "min" and check in ("hold", "output hold"):
                kind = "port" if start in ports else "register"
                if hold[kind] is None or value < hold[kind][0]:
                    hold[kind] = (value, start, fields[5])
    slew = None
    for line in slew_report.read_text().splitlines():
        match = re.match(r"^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)", line)
        if match:
            slew = (float(match.group(3)), match.group(1))
            break
    if setup is None or slew is None or hold["register"] is None or hold["port"] is None:
        raise SystemExit(f"{corner_dir}: a setup, hold or slew figure is missing")
    return setup, hold, slew


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    timing = pathlib.Path(sys.argv[1]) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        raise SystemExit(f"{timing}: no timing reports")
    print("mode     corner  setup_ps  hold_register_ps  hold_port_ps  slew_ps  worst hold port path; worst slew pin")
    for mode in modes:
        for corner in ("SS", "TT", "FF"):
            setup, hold, slew = summarize(timing / mode / corner)
            register, port = hold["register"], hold["port"]
            print(f"{mode:8s} {corner:6s} {setup * 1e3:9.1f} {register[0] * 1e3:17.1f} {port[0] * 1e3:13.1f}"
                  f" {slew[0] * 1e3:8.1f}  {port[1]} to {port[2]}; {slew[1]}")


if __name__ == "__main__":
    main()
