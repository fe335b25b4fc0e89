import os
import signal
import subprocess
import sys
import traceback


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def verdict(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}", flush=True)
    return 0 if passed else 1


def run_check(name, limit, body):
    """Run body(), which returns (passed, figure). Anything that stops it is a failure."""
    try:
        passed, figure = body()
    except CheckError as error:
        print(f"{name}: {error}", flush=True)
        passed, figure = False, "-"
    except SystemExit as error:
        print(f"{name}: stopped with exit code {error.code}", flush=True)
        passed, figure = False, "-"
    except Exception:
        traceback.print_exc()
        print(f"{name}: the check stopped on an error", flush=True)
        passed, figure = False, "-"
    sys.exit(verdict(name, passed, figure, limit))


def tool(command, log, timeout, cwd=None, environment=None):
    """Run a tool with its output in log. A non-zero exit or a time-out is a CheckError."""
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=environment,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")

        # A tool that runs too long is stopped with everything it started
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    if code != 0:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        print("".join(tail), end="")
        raise CheckError(f"{command[0]} stopped with exit code {code} (log {log})")


def flag(name, default="unknown"):
    """The value of an option, read before argparse so that even a bad command line names its check."""
    return next((value for option, value in zip(sys.argv, sys.argv[1:]) if option == name), default)
