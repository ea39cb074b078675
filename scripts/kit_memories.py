#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import shutil
import sys

WITHDRAWN = "fakeram_256x128"
NEEDED = ("fakeram_256x64", "fakeram7_64x28", "fakeram7_128x64")
VIEWS = {
    "lef": ("lef", ("*.lef",)),
    "lib": ("lib/NLDM", ("*.lib",)),
    "verilog": ("verilog", ("*.v", "*.sv")),
}


def main():
    parser = argparse.ArgumentParser(description="Copies the kit's memory views to build/kit, without the withdrawn shape.")
    parser.add_argument("out", nargs="?", default="build/kit")
    parser.add_argument("--platform", default=None, help="default: $FLOW_HOME/platforms/asap7")
    args = parser.parse_args()

    platform = args.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("kit_memories: FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    platform = pathlib.Path(platform)
    out = pathlib.Path(args.out)

    staging = out.with_name(out.name + ".tmp")
    shutil.rmtree(staging, ignore_errors=True)
    manifest = []
    for view, (folder, patterns) in VIEWS.items():
        source = platform / folder
        if not source.is_dir():
            sys.exit(f"kit_memories: {source} is missing")
        (staging / view).mkdir(parents=True)
        for pattern in patterns:
            for path in sorted(source.glob("fakeram" + pattern)):
                if path.name.split(".")[0] == WITHDRAWN:
                    continue
                target = staging / view / path.name
                shutil.copyfile(path, target)
                digest = hashlib.sha256(target.read_bytes()).hexdigest()
                manifest.append(f"{digest}  {view}/{path.name}")

    # the copy must hold the three shapes in use and nothing of the withdrawn one
    names = {line.split("/")[-1].split(".")[0] for line in manifest}
    for shape in NEEDED:
        for view in ("lef", "lib"):
            if not list((staging / view).glob(shape + ".*")):
                sys.exit(f"kit_memories: {shape} has no {view} view in {platform}")
    if WITHDRAWN in names:
        sys.exit(f"kit_memories: {WITHDRAWN} is still in the copy")
    for path in staging.rglob("*"):
        if path.is_file() and WITHDRAWN.encode() in path.read_bytes():
            sys.exit(f"kit_memories: {path.name} names {WITHDRAWN}")

    (staging / "memories.txt").write_text("\n".join(manifest) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"kit_memories: {len(manifest)} views of {len(names)} memories in {out}, {WITHDRAWN} left out")


if __name__ == "__main__":
    main()
