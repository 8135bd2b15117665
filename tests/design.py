import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# DESIGN_JSON names the design file, relative to the repository or absolute
def design_path(name):
    path = Path(name)
    return Path(os.path.abspath(path if path.is_absolute() else ROOT / path))


# The release's work folders are under build. Another design file's are in a folder beside it,
# so that a run on one never clears the other's. A design file at the root of the repository,
# such as design_1g1.json, has its folders under build in a folder of its own name, since beside
# it would be inside the checkout.
def work_folder(design, group, name):
    if design.resolve() == (ROOT / "design.json").resolve():
        base = ROOT / "build" / group
    elif design.parent.resolve() == ROOT.resolve():
        base = ROOT / "build" / design.stem / group
    else:
        base = design.parent / group
    folder = base / name
    return folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder


def main():
    design = design_path(os.environ.get("DESIGN_JSON") or "design.json")
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{design}: no file list ({error})")

    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "files":
        print(" ".join(files))
    elif command == "file":
        for module in arguments:
            found = [name for name in files if Path(name).stem == module]
            if len(found) != 1:
                sys.exit(f"{design}: {len(found)} files for module {module}")
            print(found[0])
    elif command == "work":
        print(work_folder(design, *arguments))
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main()
