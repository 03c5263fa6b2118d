"""Prints the failures of a check and its verdict, or the outcome of a self-test case."""


def verdict(failures, label, case_path=None, expect=None):
    for failure in failures:
        print(f"FAIL: {failure}")
    if case_path:
        expected = [f for f in failures if expect in f]
        if expected:
            print(f"self-test {case_path}: failed as it should ({expected[0]})")
            return 0
        print(f"self-test {case_path}: the check did not catch '{expect}'")
        return 1
    print(f"{label}: {len(failures)} failures" if failures else f"{label}: all passed")
    return 1 if failures else 0
