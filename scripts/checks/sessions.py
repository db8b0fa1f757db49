import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class CheckError(Exception):
    pass


def finish(name, passed, figure):
    print(f"{name} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def guarded(name, main):
    """Runs a check's main, and turns anything that stops it into a failing verdict."""
    try:
        main()
    except CheckError as error:
        finish(name, False, f"error: {error}")
    except Exception as error:
        finish(name, False, f"error: {type(error).__name__}: {error}")


def existing(path, what):
    path = Path(path).resolve()
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def kit_libraries(kit, corner):
    # The session globs the same names; this only catches an empty kit early.
    found = sorted(Path(kit).glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib"))
    for flavour in ("LVT", "RVT", "SLVT"):
        if not any(f"_{flavour}_{corner}_" in path.name for path in found):
            raise CheckError(f"no {flavour} Liberty at {corner} in {kit}")
    return found


def run_session(tool, script, env, log_path, timeout_s):
    """Runs one sta or openroad session and returns its output, seconds and peak memory in MB."""
    program = shutil.which(tool)
    if program is None:
        raise CheckError(f"{tool} is not installed")
    command = [program, "-no_init", "-no_splash", "-exit", str(script)]
    session_env = dict(os.environ)
    session_env.update({key: str(value) for key, value in env.items()})
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=session_env, cwd=ROOT,
                                   start_new_session=True)
        timed_out = threading.Event()

        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        try:
            _, status, usage = os.wait4(process.pid, 0)
        finally:
            timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    peak_mb = usage.ru_maxrss / 1024.0
    output = Path(log_path).read_text(errors="replace")
    if timed_out.is_set():
        raise CheckError(f"{tool} timed out after {timeout_s} s, see {log_path}")
    if process.returncode != 0:
        errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        last = errors[-1] if errors else f"exit code {process.returncode}"
        raise CheckError(f"{tool} failed ({last}), see {log_path}")
    return output, seconds, peak_mb
