import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

COLUMNS = ("level", "kind", "corner", "mode", "file", "bytes", "sha256", "database", "source", "commit", "dirty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def supply_uses(lef):
    uses = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", lef.read_text(), re.M | re.S):
        found = re.search(r"\bUSE (\w+)", body)
        if found and found.group(1) in ("POWER", "GROUND"):
            uses[name] = found.group(1)
    return uses


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes, hashes and origin.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DATABASE", "MODES"), help="MODES separated by spaces")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    dirty = "yes" if changes.strip() else "no"

    # EXPECTED VIEWS
    rows = []
    for level, database, modes in arguments.level:
        database = pathlib.Path(database)
        stem = database.with_suffix("")
        rows.append((level, "database", "-", "-", database, "-", "-"))
        rows.append((level, "constraints", "-", "-", pathlib.Path(f"constraints/{level}.sdc"), "-", "-"))
        rows.append((level, "gds", "-", "-", f"{level}/{level}.gds", database, stem.with_suffix(".gds")))
        rows.append((level, "netlist", "-", "-", f"{level}/{level}.v", database, stem.with_suffix(".v")))
        rows.append((level, "abstract", "-", "-", f"{level}/{level}.lef", database, "flow/scripts/write_views.tcl"))
        for corner in arguments.corners:
            rows.append((level, "liberty", corner, "-", f"{level}/{level}_{corner}.lib", database,
                         "flow/scripts/write_views.tcl"))
            rows.append((level, "spef", corner, "-", f"{level}/{level}_{corner}.spef", database,
                         stem.with_suffix(".spef")))
        for mode in modes.split():
            rows.append((level, "sdc", "-", mode, f"{level}/{level}_{mode}.sdc", database,
                         f"scripts/handoff_sdc.tcl, constraints/{level}.sdc"))

    # SIZES AND HASHES
    faults = []
    lines = ["\t".join(COLUMNS)]
    for level, kind, corner, mode, name, database, source in rows:
        path = name if isinstance(name, pathlib.Path) else arguments.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
            continue
        if kind == "abstract":
            uses = supply_uses(path)
            if uses.get("VDD") != "POWER" or uses.get("VSS") != "GROUND":
                faults.append(f"{path} has no VDD power pin and VSS ground pin (supply pins: {uses or 'none'})")
        fields = (level, kind, corner, mode, str(name), str(path.stat().st_size), sha256(path),
                  str(database), str(source), commit, dirty)
        lines.append("\t".join(fields))

    if faults:
        print("\n".join(f"handoff_manifest: {fault}" for fault in faults), file=sys.stderr)
        return 1
    manifest = arguments.folder / "manifest.tsv"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(lines) - 1} files listed in {manifest}, commit {commit}, dirty {dirty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
