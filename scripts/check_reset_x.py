#!/usr/bin/env python3
"""Four-state run of the RTL top through both resets; no output may be X or Z."""

import argparse
import sys
from pathlib import Path

from simulation import run_bench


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
    return run_bench(sources, "reset_x_tb", work, args.simulator, args.timeout,
                     ("X/Z", "RESET X"), "RESET X")


if __name__ == "__main__":
    sys.exit(main())
