import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    sys.exit(f"handoff: {message}")


def expand(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", value)
    return os.path.expandvars(path)


def signed_off(level, folder="build/signoff"):
    report = f"{folder}/{level}/report.json"
    if not os.path.isfile(report):
        fail(f"no sign-off run of {level} ({report})")
    with open(report) as handle:
        run = json.load(handle)
    if run.get("verdict") != "PASS":
        fail(f"the sign-off run {report} says {run.get('verdict')}, not PASS")
    return report, run


def check_inputs(paths, report, run):
    """Each file must be the one that the sign-off run read."""
    for path in paths:
        if path not in run["inputs"]:
            fail(f"{path} is not among the inputs of {report}")
        if sha256(path) != run["inputs"][path]:
            fail(f"{path} has changed since the sign-off run {report}")


def copy(source, target, sources):
    shutil.copyfile(source, target)
    sources[target] = {"from": source, "sha256": sha256(source)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-config", default="signoff/ptc_top.toml")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    arguments = parser.parse_args()
    out = arguments.out
    sources = {}

    # PARTITION VIEWS AS THE TOP'S SIGN-OFF READ THEM
    with open(arguments.top_config, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})
    macros = [macro for macro in config.get("macro", []) if macro["name"] == "ptc_chan"]
    if len(macros) != 1:
        fail(f"{arguments.top_config} names ptc_chan {len(macros)} times under [[macro]]")
    macro = macros[0]
    views = {"lef": expand(macro["lef"], variables), "gds": expand(macro["gds"], variables)}
    libs = macro.get("lib", {})
    for corner, key in (("slow", "slow"), ("typ", "typical"), ("fast", "fast")):
        if key not in libs:
            fail(f"{arguments.top_config} gives ptc_chan no {key} Liberty")
        views[corner] = expand(libs[key], variables)
    top_report, top_run = signed_off("ptc_top", arguments.signoff)
    check_inputs(views.values(), top_report, top_run)

    # DATABASES AS SIGN-OFF JUDGED THEM
    chan_report, chan_run = signed_off("ptc_chan", arguments.signoff)
    check_inputs(["build/ptc_chan/final.odb", "build/ptc_chan/final.gds"], chan_report, chan_run)
    check_inputs(["build/ptc_top/final.odb", "build/ptc_top/final.gds"], top_report, top_run)
    for level in ("ptc_chan", "ptc_top"):
        sources[f"build/{level}/final.odb"] = {"sha256": sha256(f"build/{level}/final.odb")}

    # PARTITION
    chan = os.path.join(out, "ptc_chan")
    copy(views["lef"], os.path.join(chan, "ptc_chan.lef"), sources)
    copy(views["gds"], os.path.join(chan, "ptc_chan.gds"), sources)
    for corner in CORNERS:
        copy(views[corner], os.path.join(chan, f"ptc_chan_{corner}.lib"), sources)
        spef = os.path.join(os.path.dirname(views[corner]), f"ptc_chan_{corner}.spef")
        if not os.path.isfile(spef):
            fail(f"no {spef} beside the partition's Liberty")
        copy(spef, os.path.join(chan, f"ptc_chan_{corner}.spef"), sources)

    # TOP
    top = os.path.join(out, "ptc_top")
    copy("build/ptc_top/final.gds", os.path.join(top, "ptc_top.gds"), sources)

    # CONSTRAINTS AND RUN RECORDS
    # Each mode's constraints as sign-off's timer resolved them at the slow
    # corner: plain SDC, with every port budget against its reference register.
    for level, report in (("ptc_chan", chan_report), ("ptc_top", top_report)):
        for mode in MODES:
            sdc = f"{arguments.signoff}/{level}/timing/{mode}/{CORNERS['slow']}/effective.sdc"
            if not os.path.isfile(sdc):
                fail(f"no {sdc}")
            copy(sdc, os.path.join(out, level, f"{level}_{mode}.sdc"), sources)
        copy(report, os.path.join(out, level, "signoff_report.json"), sources)

    # LVS COUNT
    for level, run in (("ptc_chan", chan_run), ("ptc_top", top_run)):
        items = run["checks"].get("lvs", {}).get("items", [])
        texts = [item["text"] for item in items if item["name"] == f"top/{level}"]
        match = re.match(r"compared (\d+) instances", texts[0]) if texts else None
        if not match:
            fail(f"the sign-off run of {level} gives no LVS instance count")
        sources[f"lvs/{level}"] = {"instances": int(match.group(1)), "verdict": run["verdict"],
                                   "report": f"{arguments.signoff}/{level}/report.json"}

    with open(os.path.join(out, "sources.json"), "w") as handle:
        json.dump(sources, handle, indent=1)


if __name__ == "__main__":
    main()
