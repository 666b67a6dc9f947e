# Pass and fail lines of the revision B checks

import os
import sys

failures = []


def check(condition, message):
    print(f"check: {'pass' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def need(path):
    """Stop the check on a missing input, which is never a pass."""
    if not os.path.isfile(path):
        print(f"check: FAIL, {path} is missing")
        sys.exit(1)
    return path


def finish(what, passed):
    if failures:
        print(f"check: FAIL, {len(failures)} of the {what} failed")
        sys.exit(1)
    print(f"check: pass, {passed}")
