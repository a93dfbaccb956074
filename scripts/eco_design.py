"""Points the design file of a patched copy at the copy's own sources.

usage: python3 scripts/eco_design.py COPY_FOLDER

The copy holds rtl/, model/, tb/ and design.json. Paths in its design file
stay relative to the project's root, from which sign-off runs, so every file
of the copied folders is prefixed with the copy's folder. Test data, the
specification and the flow's files are read from the root.
"""
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "model/", "tb/")


def moved(path, folder):
    if path.startswith(COPIED):
        target = f"{folder}/{path}"
        if not Path(target).is_file():
            sys.exit(f"eco_design: {target} is missing from the copy")
        return target
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1].rstrip("/")
    design_path = Path(folder) / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path, folder) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"], folder)
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {design_path} names {len(design['files'])} design and "
          f"{len(design['bench']['files'])} bench files of the copy")


if __name__ == "__main__":
    main()
