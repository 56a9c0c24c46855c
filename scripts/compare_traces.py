#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"(core|cfg|scan) (\d+) (\w+) ([0-9a-fxz]+)")

# Lines that name the read of an AR handshake, not a port value
READ_ADDRESS = "read_address"


class InputError(Exception):
    pass


class Allowance:
    """A difference of PORT confined to the bits of MASK, while the port carries the answer to a read of ADDRESS."""

    def __init__(self, text):
        parts = text.split(":")
        if len(parts) not in (2, 3):
            raise argparse.ArgumentTypeError(f"{text}: expected PORT:MASK or PORT:MASK:ADDRESS")
        try:
            self.port = parts[0]
            self.mask = int(parts[1], 16)
            self.address = int(parts[2], 16) if len(parts) == 3 else None
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text}: the mask and address are hex")

    def covers(self, reference, new, address):
        if re.search("[xz]", reference + new):
            return False
        if (int(reference, 16) ^ int(new, 16)) & ~self.mask:
            return False
        return self.address is None or address == self.address

    def text(self, answers, reads):
        if self.address is None:
            return f"bits {self.mask:08x}"
        return f"bits {self.mask:08x} in the answers to {answers} of {reads} reads of {self.address:03x}"


class Port:
    def __init__(self, name):
        self.name = name
        self.samples = 0
        self.different = 0
        self.allowed = 0
        self.reads = set()
        self.changes = set()
        self.first = None
        self.first_unexplained = None


class Result:
    def __init__(self):
        self.ports = {}
        self.cycles = {}
        self.lines = 0
        self.order = None
        self.length = None
        self.reads = 0
        self.reads_of = {}
        self.pending = None
        self.answered = None

    def passed(self):
        return (self.lines > 0 and self.order is None and self.length is None
                and all(port.first_unexplained is None for port in self.ports.values()))


def trace_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        count = 0
        for number, line in enumerate(handle, 1):
            match = LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path} line {number}: unparsed: {line.rstrip()[:80]}")
            count += 1
            clock, cycle, port, value = match.groups()
            yield clock, int(cycle), port, value
        if count == 0:
            raise InputError(f"{path}: no trace lines")


# The lines of one clock cycle are taken together, because the read data and
# the rvalid that tells which read it answers come in the same cycle. A read
# is answered from the first cycle in which rvalid is high.
def take_cycle(result, group, allowed):
    clock = group[0][0][0]
    result.cycles[clock] = result.cycles.get(clock, 0) + 1
    for (_, _, port, value), _ in group:
        if port == READ_ADDRESS:
            result.reads += 1
            result.pending = (result.reads, None if re.search("[xz]", value) else int(value, 16))
            result.reads_of[result.pending[1]] = result.reads_of.get(result.pending[1], 0) + 1
        if port == "s_axil_rvalid" and value == "1":
            result.answered = result.pending
    serial, address = result.answered or (None, None)

    for (clock, cycle, port, value), other in group:
        record = result.ports.setdefault(port, Port(port))
        record.samples += 1
        if value == other:
            continue
        record.different += 1
        where = f"{clock} cycle {cycle}: reference {value}, new {other}"
        record.first = record.first or where
        allowance = allowed.get(port)
        if allowance and allowance.covers(value, other, address):
            record.allowed += 1
            record.reads.add(serial)
            record.changes.add((int(value, 16) & allowance.mask, int(other, 16) & allowance.mask))
        else:
            record.first_unexplained = record.first_unexplained or where


def compare(reference_path, new_path, allowances):
    result = Result()
    allowed = {allowance.port: allowance for allowance in allowances}
    group = []
    reference_lines = trace_lines(reference_path)
    new_lines = trace_lines(new_path)
    while True:
        reference = next(reference_lines, None)
        new = next(new_lines, None)
        if group and (reference is None or new is None or reference[:2] != group[0][0][:2]):
            take_cycle(result, group, allowed)
            group = []

        if reference is None or new is None:
            if reference is not None or new is not None:
                longer = reference_path if reference is not None else new_path
                result.length = f"{longer} goes on after line {result.lines}"
            return result
        result.lines += 1
        if new[:3] != reference[:3]:
            result.order = (f"line {result.lines}: reference {reference[0]} {reference[1]} {reference[2]}, "
                            f"new {new[0]} {new[1]} {new[2]}")
            return result
        group.append((reference, new[3]))


def report(result, name, allowances):
    allowed = {allowance.port: allowance for allowance in allowances}
    lines = []
    for port in result.ports.values():
        if port.different == 0:
            lines.append(f"PASS {port.name} {port.samples} samples equal")
        elif port.first_unexplained is None:
            allowance = allowed[port.name]
            reads = result.reads_of.get(allowance.address, 0)
            changes = " ".join(f"{old:x} to {new:x}" for old, new in sorted(port.changes))
            lines.append(f"PASS {port.name} {port.samples} samples, {port.different} differ only in "
                         f"{allowance.text(len(port.reads), reads)}, {changes}, first at {port.first}")
        else:
            lines.append(f"FAIL {port.name} {port.samples} samples, {port.different} differ "
                         f"({port.different - port.allowed} unexplained), first at {port.first}, "
                         f"first unexplained at {port.first_unexplained}")
    if result.order:
        lines.append(f"FAIL order the traces part at {result.order}")
    if result.length:
        lines.append(f"FAIL length {result.length}")
    cycles = ", ".join(f"{clock} {count}" for clock, count in result.cycles.items())
    verdict = "PASS" if result.passed() else "FAIL"
    lines.append(f"{verdict} {name} {result.lines} lines compared, cycles {cycles or 'none'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces line by line, port by port.")
    parser.add_argument("reference", help="trace of the reference RTL")
    parser.add_argument("new", help="trace of the RTL under test")
    parser.add_argument("--allow", type=Allowance, action="append", default=[],
                        help="PORT:MASK[:ADDRESS], a difference that is expected")
    parser.add_argument("--name", default="traces", help="name of the result line")
    options = parser.parse_args()
    try:
        result = compare(options.reference, options.new, options.allow)
    except InputError as error:
        print(f"FAIL input {error}")
        print(f"FAIL {options.name} cannot compare")
        return 1
    print("\n".join(report(result, options.name, options.allow)))
    return 0 if result.passed() else 1


if __name__ == "__main__":
    sys.exit(main())
