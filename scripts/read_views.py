"""Reads every hand-off view back with a tool that consumes it; needs the klayout module."""
import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys

DESIGN = "dfs_detector"
KINDS = ("liberty", "netlist", "lef", "gds")

parser = argparse.ArgumentParser()
parser.add_argument("views", type=pathlib.Path)
parser.add_argument("--only", default=",".join(KINDS), help=f"comma-separated subset of {', '.join(KINDS)}")
parser.add_argument("--logs", type=pathlib.Path, help="folder for the tool logs (default: VIEWS/logs)")
parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool session")
arguments = parser.parse_args()

kinds = arguments.only.split(",")
unknown = sorted(set(kinds) - set(KINDS))
if unknown:
    sys.exit(f"read_views: unknown view kinds {', '.join(unknown)}")
logs = arguments.logs or arguments.views / "logs"
logs.mkdir(parents=True, exist_ok=True)
threads = os.environ.get("VIEW_THREADS", "4")
openroad = os.environ.get("OPENROAD", "openroad")
sta = os.environ.get("STA", "sta")
results = []


def report(passed, label, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}", flush=True)


def view(suffix):
    return str(arguments.views / f"{DESIGN}{suffix}")


def session(name, tool, environment, labels):
    """Runs scripts/read_views.tcl in one tool session and takes its result line for each label."""
    command = [tool, "-no_init", "-exit", "-threads", threads, "scripts/read_views.tcl"]
    log = logs / f"read_{name}.log"
    try:
        process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        process = None
        output, status = "", str(error)
    if process:
        try:
            output, _ = process.communicate(timeout=arguments.timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            status = f"timed out after {arguments.timeout} s"
    log.write_text(output)
    lines = {}
    for line in output.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if match:
            lines[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    errors = [line for line in output.splitlines() if re.match(r"\[?ERROR|Error", line)]
    trouble = errors[0] if errors else f"status {status}" if status != 0 else ""
    for label in labels:
        if label not in lines:
            report(False, label, f"{trouble or 'no result line'} (see {log})")
        elif lines[label][0] and trouble:
            report(False, label, f"{lines[label][1]}, but the session reported {trouble} (see {log})")
        else:
            report(lines[label][0], label, lines[label][1])


# Timing models, one session per corner
if "liberty" in kinds:
    for corner in ("ss", "tt", "ff"):
        session(f"liberty_{corner}", sta, {"VIEW": "liberty", "CORNER": corner, "LIBERTY": view(f"_{corner}.lib")},
                [f"liberty {corner}"])

# Netlists, SPEF and SDC
# The SPEF and the functional constraints are read onto the netlist in one session, the shift and
# capture constraints in one each, since OpenSTA cannot drop a mode once read.
if "netlist" in kinds:
    session("netlist", sta, {"VIEW": "netlist", "NETLIST": view(".v"), "SPEF": view(".spef"),
                             "SDC": view("_func.sdc")}, ["netlist", "spef", "sdc func"])
    for mode in ("shift", "capture"):
        session(f"sdc_{mode}", sta, {"VIEW": "sdc", "MODE": mode, "NETLIST": view(".v"), "SDC": view(f"_{mode}.sdc")},
                [f"sdc {mode}"])
    session("netlist_pg", openroad, {"VIEW": "pg_netlist", "NETLIST": view("_pg.v")}, ["netlist pg"])

# Abstract as a macro master
if "lef" in kinds:
    session("lef", openroad, {"VIEW": "lef", "LEF": view(".lef")}, ["lef"])

# Layout
if "gds" in kinds:
    path = view(".gds")
    try:
        import klayout.db

        layout = klayout.db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [DESIGN]:
            report(False, "gds", f"top cells {tops or 'none'}, expected {DESIGN}")
        else:
            box = layout.top_cell().dbbox()
            report(not box.empty(), "gds", f"top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um,"
                   f" {layout.cells()} cells")
    except Exception as error:
        report(False, "gds", f"{path}: {error}")

failed = results.count(False)
print(f"read_views: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
