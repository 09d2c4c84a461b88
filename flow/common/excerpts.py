import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: excerpts.py BUILD LABEL OUT")
build = Path(sys.argv[1])
label = sys.argv[2]
out = Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

RUNS = {"ptc_chan": "chan-signoff-12", "ptc_top": "top-signoff-11"}
CHECKS = {
    "ptc_chan": ["utilisation", "spare_coverage", "decap_gaps", "floorplan_widths",
                 "clock_tree_slow_func", "clock_tree_slow_shift", "clock_tree_fast_func",
                 "clock_tree_fast_shift", "xprop", "tm2", "antenna"],
    "ptc_top": ["utilisation", "spare_coverage", "decap_gaps", "floorplan_widths",
                "clock_tree_slow_func", "clock_tree_slow_shift", "clock_tree_fast_func",
                "clock_tree_fast_shift", "taps", "xprop", "tm2", "antenna"],
}


def read(path):
    if not path.is_file():
        sys.exit(f"excerpts: missing {path}")
    return path.read_text()


def worst_path(report):
    """The path of an OpenSTA report with the least slack."""
    lines = read(report).splitlines()
    paths = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = number
        elif "slack (" in line and start is not None:
            paths.append((float(line.split()[0]), lines[start:number + 1]))
            start = None
    if not paths:
        sys.exit(f"excerpts: no path in {report}")
    return min(paths, key=lambda path: path[0])[1]


BANNER = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program",
          "[INFO ORD-0030]")


def log_lines(path):
    """A check's log without the tool's banner, a run of equal lines as one."""
    lines = []
    count = 0
    for line in read(path).rstrip("\n").splitlines() + [None]:
        if lines and line == lines[-1]:
            count += 1
            continue
        if count:
            lines[-1] += f" ({count + 1} times)"
            count = 0
        if line is not None and not line.startswith(BANNER):
            lines.append(line)
    return lines


def write(name, lines):
    (out / name).write_text("\n".join(lines) + "\n")
    print(f"wrote {out / name}")


# SIGN-OFF RUNS
for level, run in RUNS.items():
    log = read(build / "signoff_run" / f"{level.split('_')[1]}-signoff.log").splitlines()
    write(f"{level}_signoff.txt",
          [f"signoff run of {level} ({run}) inside make signoff of build {label}; "
           f"flow/common/excerpts.py copies the log", ""] + log)

# PROJECT CHECKS
for level, names in CHECKS.items():
    lines = [f"make check-* of {level} inside make signoff of build {label}, on the final "
             f"database, netlist and GDS and the parasitics of {RUNS[level]} "
             f"(flow/common/excerpts.py copies each log)"]
    for name in names:
        path = build / "checks" / f"{level}_{name}.log"
        lines += [f"== build/checks/{path.name}"] + log_lines(path)
    write(f"{level}_checks.txt", lines)

# WORST PATH OF EACH KIND
for level, run in RUNS.items():
    lines = [f"{level}, worst paths in sign-off run {run} (build {label}): sign-off's netlist "
             f"and parasitics (flow/common/excerpts.py copies the path with the least slack of each report)", ""]
    for kind, mode, corner, title in (("setup", "func", "slow_1p08V_125C", "setup, functional mode, slow corner"),
                                      ("hold", "func", "fast_1p32V_m40C", "hold, functional mode, fast corner")):
        report = Path("timing") / mode / corner / f"{kind}.rpt"
        lines += [f"== worst path, {title} ({report})"]
        lines += worst_path(build / "signoff" / level / report) + [""]
    write(f"{level}_paths.txt", lines)

# TEN WORST ENDPOINTS IN EACH MODE AND CORNER
for level, run in RUNS.items():
    lines = [f"{level}, the 10 worst setup and hold endpoints in each mode and corner, from "
             f"flow/common/worst_paths.sh on the netlist and parasitics of {run} (build {label})", ""]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            lines += read(build / "worst_paths" / f"{level}_{mode}_{corner}.txt").rstrip("\n").splitlines()
            lines += [""]
    write(f"{level}_worst_paths.txt", lines)

# GLOBAL ROUTE USAGE
lines = [f"Global route of build {label}: the usage table of each level's global route "
         f"stage and the overflow after the top's repair stage (flow/common/excerpts.py)"]
for folder in ("ptc_chan_route", "ptc_top_route"):
    log = read(build / folder / "logs" / "5_1_global_route.log").splitlines()
    start = max(i for i, line in enumerate(log) if line.startswith("Layer ") and "Overflow" in line)
    end = next(i for i in range(start, len(log)) if log[i].startswith("Total"))
    lines += ["", f"== {folder} 5_1_global_route"] + log[start:end + 1]
repair = read(build / "ptc_top_route" / "logs" / "5_1b_repair.log").splitlines()
overflow = [line for line in repair if re.match(r"overflowing gcells", line)]
if not overflow:
    sys.exit("excerpts: no overflow line in the top's 5_1b_repair log")
lines += ["", overflow[-1]]
write("congestion.txt", lines)

# FLAT TIMING
lines = [f"make flat-sta in build {label} on the netlists and parasitics of "
         f"{RUNS['ptc_top']} and {RUNS['ptc_chan']} (flow/flat/flat_sta.tcl; "
         f"flow/common/excerpts.py copies the summary lines)"]
for mode in ("func", "shift"):
    for corner in ("fast", "slow"):
        log = read(build / "flat" / f"{mode}-{corner}.log").splitlines()
        lines += [line for line in log if line.startswith(("flat ", "PASS flat", "FAIL flat"))]
lines += ["", "== func slow, the worst path across a partition edge (setup)"]
lines += worst_path(build / "flat" / "func" / "slow" / "setup_across.rpt")
write("flat_sta.txt", lines)
