"""Runs a four-state simulation of a generated bench and reads its verdict."""

import shlex
import subprocess
from pathlib import Path


def run_bench(sources, top, work, simulator, timeout, shown, verdict):
    """Simulates top from sources and returns 0 only on '<verdict> PASS'.

    simulator is a command line with {files} and {top} in it. Log lines that
    start with one of shown are printed.
    """
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    command = [word.format(files=file_list, top=top) for word in shlex.split(simulator)]
    log = work / f"{top}.log"
    print(" ".join(command))
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  simulation ran past {timeout} s ({log})")
        return 1
    except FileNotFoundError as error:
        print(f"FAIL  {error}")
        return 1

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(shown):
            print(line)
    if code == 0 and f"{verdict} PASS" in text and f"{verdict} FAIL" not in text:
        return 0
    if verdict not in text:
        print(f"FAIL  simulation ended with code {code} before a result ({log})")
    return 1
