"""A copy of the RTL and testbench with the patches of a change applied, and a design description that names the copy."""
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rev2_source.py FOLDER PATCH...")
    folder = Path(sys.argv[1])
    patches = [Path(name).resolve() for name in sys.argv[2:]]
    for patch in patches:
        if not patch.is_file():
            sys.exit(f"rev2_source: {patch} is missing")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for tree in ("rtl", "tb"):
        shutil.copytree(tree, folder / tree)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"rev2_source: {patch.name} does not apply cleanly:\n{result.stdout}{result.stderr}")
        print(result.stdout.strip())
    if list(folder.rglob("*.rej")) or list(folder.rglob("*.orig")):
        sys.exit("rev2_source: the patches left rejects")

    # every path of the design description that points into rtl/ or tb/ now points into the copy
    design = json.loads(Path("design.json").read_text())

    def moved(path):
        return str(folder / path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


main()
