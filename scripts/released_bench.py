#!/usr/bin/env python3
"""Verdict of the release 1.1 testbench's runs on a changed netlist.

usage: released_bench.py EXPECTED.txt RUN_DIR TEST...

Each TEST has RUN_DIR/TEST.log. A test that EXPECTED.txt does not name must
pass. A named test must fail, and each of its error lines must carry one of the
messages listed for it.
"""

import re
import sys


def main():
    expected_path, run_dir = sys.argv[1:3]
    tests = sys.argv[3:]
    expected = {}
    for line in open(expected_path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        test, message = line.split(None, 1)
        expected.setdefault(test, []).append(message)
    unknown = set(expected) - set(tests)
    failed = 0
    if not tests:
        print("released-bench: no test given")
        return 1
    for name in sorted(unknown):
        print(f"released-bench: {name} is listed but was not run")
        failed += 1
    for test in tests:
        try:
            text = open(f"{run_dir}/{test}.log").read()
        except OSError:
            print(f"released-bench: {test} FAIL, no log")
            failed += 1
            continue
        passed = re.search(r"^BENCH PASS$", text, re.M) is not None
        ended = passed or re.search(r"^BENCH FAIL$", text, re.M) is not None
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        if not ended:
            print(f"released-bench: {test} FAIL, the run did not end with a verdict")
            failed += 1
        elif test not in expected:
            if passed and not errors:
                print(f"released-bench: {test} pass")
            else:
                print(f"released-bench: {test} FAIL, {len(errors)} errors, first: {errors[0] if errors else 'none'}")
                failed += 1
        else:
            unexplained = [line for line in errors if not any(message in line for message in expected[test])]
            if passed:
                print(f"released-bench: {test} FAIL, listed as failing but passed")
                failed += 1
            elif unexplained or not errors:
                first = unexplained[0] if unexplained else "no error line"
                print(f"released-bench: {test} FAIL, {len(unexplained)} errors that the change does not explain, first: {first}")
                failed += 1
            else:
                print(f"released-bench: {test} fails as listed, {len(errors)} errors, all explained by the change")
    print(f"released-bench: {'FAIL' if failed else 'pass'}, {len(tests)} runs, {failed} unexpected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
