#!/usr/bin/env python3
"""Run a flow stage once per distinct content of its inputs.

The key is a SHA-256 over the stage name, the command, the versions of the
tools it names and the bytes of every input file, so a fresh checkout with new
file dates still finds its earlier results. Results go to
build/<stage>/<key>/ and build/<stage>/current points at the last one.
"""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path


def tool_version(tool):
    for flag in ("--version", "-V"):
        try:
            result = subprocess.run([tool, flag], capture_output=True, text=True, timeout=30)
        except FileNotFoundError:
            sys.exit(f"cached: tool not found: {tool}")
        text = (result.stdout + result.stderr).strip()
        if result.returncode == 0 and text:
            return text.splitlines()[0]
    sys.exit(f"cached: cannot read the version of {tool}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    parser.add_argument("--build", default="build")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("cached: no command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("cached: no command")

    digest = hashlib.sha256()
    digest.update(args.stage.encode())
    digest.update("\0".join(command).encode())
    for tool in args.tools:
        digest.update(tool_version(tool).encode())
    for name in sorted(set(args.inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"cached: input missing: {name}")
        digest.update(name.encode())
        digest.update(path.read_bytes())
    key = digest.hexdigest()[:16]

    stage_root = Path(args.build) / args.stage
    result_dir = stage_root / key
    current = stage_root / "current"
    if (result_dir / ".done").is_file():
        print(f"cached: {args.stage} {key} reused")
    else:
        if result_dir.exists():
            shutil.rmtree(result_dir)
        result_dir.mkdir(parents=True)
        # a run that dies leaves no current result behind
        if current.is_symlink() or current.exists():
            current.unlink()
        environment = dict(os.environ, STAGE_DIR=str(result_dir.resolve()))
        print(f"cached: {args.stage} {key} running")
        status = subprocess.run(command, env=environment).returncode
        if current.is_symlink() or current.exists():
            current.unlink()
        current.symlink_to(key)
        if status != 0:
            sys.exit(f"cached: {args.stage} failed with status {status}")
        (result_dir / ".done").write_text(key + "\n")
    if current.is_symlink() or current.exists():
        current.unlink()
    current.symlink_to(key)


if __name__ == "__main__":
    main()
