import argparse
import os
import sys


class InputError(Exception):
    pass


def arguments(description, *options):
    parser = argparse.ArgumentParser(description=description)
    for name, text, *settings in options:
        parser.add_argument(name, required=True, help=text, **dict(settings))
    parser.add_argument("--out", help="result lines for the summary")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def simulation_lines(path):
    lines = read_lines(path)
    status = next((line for line in reversed(lines) if line.startswith("exit ")), None)
    if status != "exit 0":
        raise InputError(f"the simulation ended with '{status or 'no exit status'}'")
    if "done" not in lines:
        raise InputError("the simulation stopped before its end")
    return lines


def read_pending(path):
    keys = set()
    if not path or not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


class Report:
    def __init__(self, pending_path="signoff/pending", output=None):
        self.pending = read_pending(pending_path)
        self.output = output
        if output and os.path.exists(output):
            os.remove(output)
        self.lines = []
        self.failed = 0

    def item(self, key, ok, figure, limit, detail=""):
        text = f"{key} {figure} (limit {limit})"
        if detail:
            text += f", {detail}"
        # A grade other than 1.41 GHz lists its open items with the grade after the key.
        grade = os.environ.get("SPEED_GRADE", "1410")
        pending_key = key if grade == "1410" else f"{key}_{grade}"
        # A pending key that passes is stale and must come off the list.
        if pending_key in self.pending:
            status = "FAIL" if ok else "OPEN"
            if ok:
                text += ", passes but stands in signoff/pending"
        else:
            status = "PASS" if ok else "FAIL"
        if status == "FAIL":
            self.failed += 1
        self.lines.append(f"{status} {text}")
        print(self.lines[-1])

    def cannot_run(self, key, reason):
        self.failed += 1
        self.lines.append(f"FAIL {key} not measured, {reason}")
        print(self.lines[-1])

    def finish(self):
        if self.output:
            with open(self.output, "w") as handle:
                handle.write("".join(line + "\n" for line in self.lines))
        return 1 if self.failed or not self.lines else 0


def run(main):
    try:
        status = main()
    except KeyboardInterrupt:
        raise
    except Exception as error:
        print(f"FAIL {os.path.basename(sys.argv[0])}: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
