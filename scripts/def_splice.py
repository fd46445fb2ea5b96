#!/usr/bin/env python3
"""Net wiring splice of an ECO route"""

import argparse
import copy
import re
import sys

ENTRY_START = re.compile(rb"^[ \t]*- ", re.M)
OPTION = re.compile(rb"\+\s+([A-Z]+)\b")
WIRING_KEYWORDS = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}
WIRING_WORDS = {b"NEW", b"RECT", b"MASK", b"VIRTUAL", b"TAPER", b"TAPERRULE", b"STYLE", b"+", b"(", b")", b"*"}


def fail(message):
    sys.exit(f"def_splice: {message}")


class Design:
    def __init__(self, path):
        with open(path, "rb") as handle:
            text = handle.read()
        header = re.search(rb"^NETS (\d+) ;[^\n]*\n", text, re.M)
        if header is None:
            fail(f"{path} has no NETS section")
        end = re.compile(rb"^END NETS\b", re.M).search(text, header.end())
        if end is None:
            fail(f"{path} has no END NETS")
        self.before = text[: header.end()]
        self.after = text[end.start():]
        self.vias = set(re.findall(rb"^[ \t]*- (\S+)", self.section(text, b"VIAS"), re.M))
        section = text[header.end(): end.start()]
        starts = [match.start() for match in ENTRY_START.finditer(section)] + [len(section)]
        if section[: starts[0]].strip():
            fail(f"{path}: text before the first net: {section[:starts[0]][:80]!r}")
        self.names = []
        self.entries = {}
        for first, last in zip(starts, starts[1:]):
            entry = section[first:last]
            if not entry.rstrip().endswith(b";"):
                fail(f"{path}: net entry without its closing semicolon: {entry[:80]!r}")
            name = entry.split(None, 2)[1]
            if name in self.entries:
                fail(f"{path}: net {name.decode()} is listed twice")
            self.names.append(name)
            self.entries[name] = entry
        if len(self.names) != int(header.group(1)):
            fail(f"{path}: NETS says {int(header.group(1))} nets, {len(self.names)} read")
        print(f"def_splice: read {path}: {len(self.names)} nets")

    @staticmethod
    def section(text, keyword):
        start = re.search(rb"^" + keyword + rb" \d+ ;", text, re.M)
        if start is None:
            return b""
        end = re.compile(rb"^END " + keyword + rb"\b", re.M).search(text, start.end())
        if end is None:
            fail(f"no END {keyword.decode()}")
        return text[start.end(): end.start()]

    def write(self, path):
        with open(path, "wb") as handle:
            handle.write(self.before)
            for name in self.names:
                handle.write(self.entries[name])
            handle.write(self.after)


# Split a net entry into head, separator, wiring and tail
# The wiring runs from its first keyword to the next option of another kind or
# to the closing semicolon. Subnets carry wiring of their own and are refused.
def split_entry(name, entry):
    if re.search(rb"\+\s+SUBNET\b", entry):
        fail(f"net {name.decode()} has subnets, which the splice does not take")
    start = end = None
    for match in OPTION.finditer(entry):
        keyword = match.group(1)
        if start is None and keyword in WIRING_KEYWORDS:
            start = match.start()
        elif start is not None and keyword not in WIRING_KEYWORDS:
            end = match.start()
            break
    if end is None:
        end = entry.rstrip().rindex(b";")
    if start is None:
        head = entry.rstrip()[:-1].rstrip()
        return head, b"", b"", entry[len(head):]
    head = entry[:start].rstrip()
    wiring = entry[start:end].rstrip()
    return head, entry[len(head): start], wiring, entry[start + len(wiring):]


def connections(head):
    return len(re.findall(rb"\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\)", head))


def via_names(wiring):
    names = set()
    tokens = wiring.split()
    for index in range(1, len(tokens)):
        if tokens[index - 1] == b")" and tokens[index] not in WIRING_WORDS and not tokens[index].startswith(b"("):
            names.add(tokens[index])
    return names


def read_names(path):
    with open(path, "rb") as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        fail(f"{path} names no net")
    return names


# Count the held nets whose entries differ
# Every net outside the changed list counts, and so does any text outside the
# NETS section.
def held_differences(before, after, changed):
    names = (set(before.entries) | set(after.entries)) - changed
    differ = sorted(name for name in names if before.entries.get(name) != after.entries.get(name))
    outside = before.before != after.before or before.after != after.after
    return len(names), differ, outside


def report_held(before, after, changed):
    held, differ, outside = held_differences(before, after, changed)
    for name in differ[:20]:
        print(f"def_splice: held net {name.decode()} differs")
    print(f"def_splice: {held} held nets compared, {len(differ)} differ")
    print(f"def_splice: text outside NETS {'differs' if outside else 'is identical'}")
    return not differ and not outside


def unroute(arguments):
    design = Design(arguments.def_in)
    changed = read_names(arguments.nets)
    missing = changed - set(design.entries)
    if missing:
        fail(f"{len(missing)} listed nets are not in {arguments.def_in}, such as {sorted(missing)[0].decode()}")
    stripped = 0
    for name in changed:
        head, _, wiring, tail = split_entry(name, design.entries[name])
        if wiring:
            design.entries[name] = head + tail
            stripped += 1
    design.write(arguments.out)
    print(f"def_splice: wrote {arguments.out}: wiring removed from {stripped} of {len(changed)} nets")
    return 0


def splice(arguments):
    design = Design(arguments.def_in)
    routed = Design(arguments.routed)
    changed = read_names(arguments.nets)
    for source, label in ((design, arguments.def_in), (routed, arguments.routed)):
        missing = changed - set(source.entries)
        if missing:
            fail(f"{len(missing)} changed nets are not in the NETS of {label}, such as {sorted(missing)[0].decode()}")
    original = copy.copy(design)
    original.entries = dict(design.entries)

    # Take each changed net's wiring from the routed design
    unrouted = []
    new_vias = set()
    with_wiring = 0
    for name in sorted(changed):
        head, _, _, tail = split_entry(name, design.entries[name])
        _, routed_separator, routed_wiring, _ = split_entry(name, routed.entries[name])
        if routed_wiring:
            design.entries[name] = head + routed_separator + routed_wiring + tail
            with_wiring += 1
            new_vias |= via_names(routed_wiring) & (routed.vias - design.vias)
        else:
            design.entries[name] = head + tail
            if connections(head) >= 2:
                unrouted.append(name.decode())
    print(f"def_splice: {with_wiring} of {len(changed)} changed nets take new wiring")
    for name in unrouted:
        print(f"def_splice: changed net {name} has two or more pins and no wiring")
    if new_vias:
        print(f"def_splice: new wiring uses vias that {arguments.def_in} does not define: {b' '.join(sorted(new_vias)).decode()}")

    # Write and compare the held nets
    design.write(arguments.out)
    print(f"def_splice: wrote {arguments.out}")
    held_same = report_held(original, Design(arguments.out), changed)
    return 0 if held_same and not unrouted and not new_vias else 1


def compare(arguments):
    before = Design(arguments.before)
    after = Design(arguments.after)
    changed = read_names(arguments.nets)
    return 0 if report_held(before, after, changed) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("unroute", help="remove the wiring of the listed nets")
    command.add_argument("--def", dest="def_in", required=True)
    command.add_argument("--nets", required=True, help="net names as in the DEF, one a line")
    command.add_argument("--out", required=True)
    command.set_defaults(run=unroute)
    command = commands.add_parser("splice", help="take the listed nets' wiring from a routed DEF")
    command.add_argument("--def", dest="def_in", required=True, help="patched design")
    command.add_argument("--routed", required=True, help="DEF of the route of the listed nets")
    command.add_argument("--nets", required=True, help="changed net names as in the DEF, one a line")
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    command = commands.add_parser("compare", help="count held nets whose wiring differs")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True, help="changed net names, left out of the count")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
