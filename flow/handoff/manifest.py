import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = arguments.out
    with open(os.path.join(out, "sources.json")) as handle:
        sources = json.load(handle)

    # The databases must not have changed while the views were written.
    for level in ("ptc_chan", "ptc_top"):
        database = f"build/{level}/final.odb"
        if sha256(database) != sources[database]["sha256"]:
            sys.exit(f"handoff: {database} changed during the hand-off; run it again")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"not clean, {len(changed)} files changed or untracked"

    lines = [
        "Spinel-PTC hand-off",
        "",
        f"commit {commit} ({state})",
        f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        "databases",
    ]
    for level in ("ptc_top", "ptc_chan"):
        database = f"build/{level}/final.odb"
        lvs = sources[f"lvs/{level}"]
        lines.append(f"  {level}: {database} sha256 {sources[database]['sha256']}")
        lines.append(f"    sign-off {lvs['verdict']} ({lvs['report']}), "
                     f"LVS compared {lvs['instances']} instances")
    lines += ["", "files (sha256, bytes, file, made from)"]

    for level in ("ptc_top", "ptc_chan"):
        folder = os.path.join(out, level)
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                continue
            if path in sources:
                origin = f"copy of {sources[path]['from']}"
                if sha256(path) != sources[path]["sha256"]:
                    sys.exit(f"handoff: {path} differs from {sources[path]['from']}")
            else:
                origin = f"written from build/{level}/final.odb"
            lines.append(f"  {sha256(path)}  {os.path.getsize(path):>10}  {level}/{name}  {origin}")

    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
