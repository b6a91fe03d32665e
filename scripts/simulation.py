# Simulator runs for the checks

import json
import os
import shlex
import subprocess
import sys
from pathlib import Path


def fail(check, message):
    print(f"{check}: FAIL {message}", flush=True)
    sys.exit(1)


def design(level):
    return json.loads(Path(f"designs/{level}.json").read_text())


# List a level's RTL under root, followed by the models of its macros
def rtl_files(level, root="."):
    found = design(level)
    files = [str(Path(root) / name) for name in found["files"]]
    return files + macro_models(level)


# Take a model for each macro that is not one of the design's own levels
def macro_models(level):
    return [f"tb/models/{macro}.sv" for macro in design(level)["macros"] if not Path(f"designs/{macro}.json").is_file()]


# Fill a command line from the make include's template
def command(check, variable, **fields):
    template = os.environ.get(variable)
    if not template:
        fail(check, f"{variable} is not set; run the check through make")
    for key, value in fields.items():
        template = template.replace("{" + key + "}", str(value))
    if "{" in template:
        fail(check, f"{variable} has a field that the check does not fill: {template}")
    return shlex.split(template)


def simulate(check, work, files, top, seed=1, plusargs=(), activity=None, timeout=900):
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(check, f"missing input {missing[0]}")

    # Write the file list and the command line
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{top}.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    argv = command(check, "CHECK_SIM", files=file_list, top=top, seed=seed, plusargs=" ".join(plusargs))
    argv += command(check, "CHECK_SIM_CELLS")
    if activity:
        argv += command(check, "CHECK_SIM_ACTIVITY", **activity)
    log = work / f"{top}.log"
    (work / f"{top}.cmd").write_text(shlex.join(argv) + "\n")

    # Run it, and keep the log whatever happens
    print(f"{check}: simulating {top} from {len(files)} files, log in {log}", flush=True)
    try:
        result = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout.decode(errors="replace") if expired.stdout else "")
        fail(check, f"{top} ran past its time limit of {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        fail(check, f"{top} exited with code {result.returncode}, see {log}")
    return result.stdout.splitlines()
