#!/usr/bin/env python3
"""Four-state run of the RTL top through both resets; no output may be X or Z."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line as one string, with {files} for the file list and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    sources = [*args.sources, args.bench]
    missing = [s for s in sources if not Path(s).is_file()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(s).resolve()}\n" for s in sources))

    command = [word.format(files=file_list, top="reset_x_tb")
               for word in shlex.split(args.simulator)]
    log = work / "reset_x.log"
    print(" ".join(command))
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  simulation ran past {args.timeout} s ({log})")
        return 1
    except FileNotFoundError as error:
        print(f"FAIL  {error}")
        return 1

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("X/Z", "RESET X")):
            print(line)
    if code == 0 and "RESET X PASS" in text and "RESET X FAIL" not in text:
        return 0
    if "RESET X" not in text:
        print(f"FAIL  simulation ended with code {code} before a result ({log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
