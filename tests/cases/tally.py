"""Counts the cases of a check's test: one line for each, the tail of the
check's output for a case that went wrong, and the sum at the end."""


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def case(self, name, good, seen, expected, output=""):
        if good:
            self.passed += 1
            print(f"ok {name}: {seen}")
        else:
            self.failed += 1
            print(f"not ok {name}: {seen}, expected {expected}")
            if output:
                print(output[-2000:])

    def result(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def missing(path):
    """The result of a test whose input is missing: one failed case."""
    print(f"{path} is missing")
    print("0 passed, 1 failed")
    return 1
