"""Copy the flow's final views into the hand-off folder and write its manifest."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ("tuberose", "channel_group")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def views(flow_out):
    """Every hand-off file as (path in the hand-off, source, stage, copied)."""
    found = []
    for level in LEVELS:
        stage = "6_gds, filled by scripts/fill_gds.py" if level == "tuberose" else "6_gds"
        found.append((f"gds/{level}.gds", f"{flow_out}/{level}/6_final.gds", stage, True))
    found.append(("lef/channel_group.lef", f"{flow_out}/channel_group/channel_group.lef",
                  "5_abstract_lef (flow/abstract_lef.tcl)", True))
    found.append(("lef/tuberose.lef", f"{flow_out}/tuberose/6_final.odb",
                  "hand-off, write_abstract_lef in scripts/handoff/physical_views.tcl", False))
    for corner in CORNERS:
        found.append((f"lib/channel_group_{corner}.lib", f"{flow_out}/channel_group/channel_group_{corner}.lib",
                      f"6_view_{corner} (flow/abstract.tcl)", True))
    for corner in CORNERS:
        found.append((f"lib/tuberose_{corner}.lib", f"{flow_out}/tuberose/6_final.odb",
                      "hand-off, write_timing_model in scripts/handoff/chip_timing_model.tcl", False))
    for level in LEVELS:
        for suffix, option in (("", ""), ("_pwr", " -include_pwr_gnd")):
            found.append((f"verilog/{level}{suffix}.v", f"{flow_out}/{level}/6_final.odb",
                          f"hand-off, write_verilog{option} in scripts/handoff/physical_views.tcl", False))
    for level in LEVELS:
        for corner in CORNERS:
            found.append((f"spef/{level}_{corner}.spef", f"{flow_out}/{level}/6_final_{corner}.spef",
                          "6_final (flow/final.tcl)", True))
    for level in LEVELS:
        for mode in MODES:
            found.append((f"sdc/{level}_{mode}.sdc", f"constraints/{level}_{mode}.sdc",
                          f"sign-off constraints, mode {mode}", True))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-out", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    table = views(arguments.flow_out)
    missing = [source for _, source, _, _ in table if not os.path.isfile(source)]
    missing += [os.path.join(arguments.out, path) for path, _, _, copied in table
                if not copied and not os.path.isfile(os.path.join(arguments.out, path))]
    if missing:
        for path in missing:
            print(f"handoff: missing file {path}")
        sys.exit(1)

    files = []
    for path, source, stage, copied in table:
        target = os.path.join(arguments.out, path)
        if copied:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
        if os.path.getsize(target) == 0:
            print(f"handoff: empty file {target}")
            sys.exit(1)
        modified = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
        files.append({
            "path": path,
            "bytes": os.path.getsize(target),
            "sha256": sha256(target),
            "stage": stage,
            "source": source,
            "source_modified": modified.strftime("%Y-%m-%dT%H:%M:%SZ"),
        })

    # Work tree
    # Uncommitted changes are listed by path, since the hand-off may then hold views that no commit can rebuild.
    changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
    manifest = {
        "design": "tuberose",
        "commit": git("rev-parse", "HEAD").strip(),
        "work_tree": f"{len(changes)} uncommitted changes" if changes else "clean",
        "uncommitted": changes,
        "flow_out": arguments.flow_out,
        "files": files,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"handoff: {len(files)} files in {arguments.out}, commit {manifest['commit'][:12]}, "
          f"work tree {manifest['work_tree']}")


if __name__ == "__main__":
    main()
