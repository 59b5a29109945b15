#!/usr/bin/env python3
# Netlist changes of the late change by lane

import argparse
import collections
import hashlib
import os
import re
import sys

from rst_table import list_table, plural

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "parameter", "localparam", "specparam", "defparam", "genvar", "integer", "real"}
NET_DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# A kit cell is FUNCTION, an optional drive after "x" and the threshold flavour, e.g. AO32x1_ASAP7_75t_SL.
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)(?:x(?P<drive>p?[0-9][0-9A-Za-z]*))?_ASAP7_75t_(?P<flavour>[A-Z]+)$")

# Spare cells and the tie cells of their islands are known by instance name and master.
SPARE_PREFIX = "spare_"
TIE_PREFIX = "spare_tie"
TIE_FUNCTIONS = {"TIELO", "TIEHI"}

# output pins of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

KINDS = ("spare_used", "added", "removed", "resized", "changed")


class NetlistError(Exception):
    pass


Change = collections.namedtuple("Change", "kind name detail wiring")


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group("function") if match else master


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_spare(name, master):
    if not plain(name).startswith(SPARE_PREFIX) or plain(name).startswith(TIE_PREFIX):
        return False
    return function_of(master) not in TIE_FUNCTIONS


def is_net(term):
    return term[0].isalpha() or term[0] in "_\\"


def base(term):
    return term.split(" ", 1)[0]


def terms(expression):
    # split a connection into nets (with any bit select) and constants, dropping braces and commas
    words = expression.split()
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word in ("{", "}", ","):
            continue
        term = [word]
        if is_net(word):
            while index < len(words) and words[index] == "[":
                while True:
                    term.append(words[index])
                    index += 1
                    if term[-1] == "]" or index == len(words):
                        break
        result.append(" ".join(term))
    return result


def shown(expression):
    text = re.sub(r" ?([\[\]:]) ?", r"\1", expression)
    return re.sub(r" ,", ",", text) or "unconnected"


def tokenize(path, text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


class Module:
    def __init__(self, name, ports, declared, instances):
        self.name = name
        self.ports = ports
        self.declared = declared
        self.instances = instances
        self._endpoints = None
        self._names = None

    def endpoints(self):
        if self._endpoints is None:
            self._endpoints = {port: {f"port {port}"} for port in self.ports}
            for name, (_, pins) in self.instances.items():
                for pin, expression in pins:
                    for term in terms(expression):
                        if is_net(term):
                            self._endpoints.setdefault(term, set()).add(f"{name}/{pin}")
        return self._endpoints

    def others(self, term, own):
        endpoints = self.endpoints()
        return (endpoints.get(term, set()) | endpoints.get(base(term), set())) - {own}

    def net_names(self):
        if self._names is None:
            self._names = set(self.ports) | self.declared | {base(term) for term in self.endpoints()}
        return self._names

    def identity(self, expression, frozen_names):
        # A net of the frozen build keeps its name, so it is known by name. A net that the frozen netlist
        # lacks is new, and its name may differ between runs, so it is known by the pins that it connects.
        result = []
        for term in terms(expression):
            if not is_net(term) or base(term) in frozen_names:
                result.append(term)
            else:
                endpoints = self.endpoints()
                result.append(("new", frozenset(endpoints.get(term, set()) | endpoints.get(base(term), set()))))
        return tuple(result)

    def is_new(self, expression, frozen_names):
        return any(is_net(term) and base(term) not in frozen_names for term in terms(expression))

    def loads(self, name):
        return {pin: [self.others(term, f"{name}/{pin}") for term in terms(expression) if is_net(term)]
                for pin, expression in self.instances[name][1] if pin in OUTPUT_PINS}


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = tokenize(path, text)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position][2]
            line = self.text.count("\n", 0, offset) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            self.fail(f"expected '{text}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, text, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{text}'")
        self.position += 1
        return text

    def skip_group(self):
        opening = self.take()[1]
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 1
        while depth:
            text = self.take()[1]
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def names_until(self, stop):
        names = set()
        while self.peek()[1] != stop:
            kind, text, _ = self.peek()
            if text in ("[", "(", "{"):
                self.skip_group()
                continue
            if kind in ("name", "escaped") and text not in DECLARATIONS:
                names.add(text)
            self.take()
        return names

    def expression(self, stops):
        parts = []
        depth = 0
        while True:
            text = self.peek()[1]
            if depth == 0 and text in stops:
                return " ".join(parts)
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            parts.append(self.take()[1])

    def connections(self):
        self.take("(")
        pins = []
        index = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins.append((pin, self.expression(")")))
                self.take(")")
            else:
                pins.append((f"#{index}", self.expression(",)")))
            index += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")

        # an empty connection is the same as a pin left out
        return tuple(sorted(pin for pin in pins if pin[1]))

    def module(self):
        self.take("module")
        name = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        ports = set()
        if self.peek()[1] == "(":
            self.take("(")
            ports = self.names_until(")")
            self.take(")")
        self.take(";")
        declared = set()
        instances = {}
        while self.peek()[1] != "endmodule":
            kind, text, _ = self.peek()
            if kind == "name" and text in NET_DECLARATIONS:
                self.take()
                declared |= self.names_until(";")
                self.take(";")
                continue
            if kind == "name" and text in DECLARATIONS:
                self.skip_statement()
                continue

            # keep each assignment as an instance of its own, so that a changed one counts
            if kind == "name" and text == "assign":
                self.take("assign")
                while True:
                    target = self.expression("=")
                    self.take("=")
                    pins = (("source", self.expression(",;")), ("target", target))
                    instances[f"assign {target}"] = ("assign", pins)
                    if self.take()[1] == ";":
                        break
                continue
            master = self.identifier()
            if self.peek()[1] == "#":
                self.take("#")
                self.skip_group()
            while True:
                instance = self.identifier()
                if self.peek()[1] == "[":
                    start = self.position
                    self.skip_group()
                    instance += "".join(token[1] for token in self.tokens[start:self.position])
                if instance in instances:
                    self.fail(f"instance {instance} is given twice in module {name}")
                instances[instance] = (master, self.connections())
                if self.take()[1] == ";":
                    break
                if self.tokens[self.position - 1][1] != ",":
                    self.fail("expected ',' or ';' after an instance")
        self.take("endmodule")
        return Module(name, ports, declared, instances)

    def netlist(self):
        modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} is given twice")
            modules[module.name] = module
        if not modules:
            self.fail("no module")
        return modules


netlist_cache = {}


def read_netlist(path):
    try:
        with open(path, "rb") as source:
            data = source.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    digest = hashlib.sha256(data).hexdigest()
    if digest not in netlist_cache:
        print(f"reading {path}", file=sys.stderr)
        try:
            text = data.decode("ascii")
        except UnicodeDecodeError:
            raise NetlistError(f"{path}: not a text netlist")
        netlist_cache[digest] = Parser(path, text).netlist()
    else:
        print(f"reading {path} (same contents as one read before)", file=sys.stderr)
    return netlist_cache[digest], digest


def top_module(path, modules, name):
    if name:
        if name not in modules:
            raise NetlistError(f"{path}: no module {name}")
        return name
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    roots = [module for module in modules if module not in used]
    if len(roots) != 1:
        raise NetlistError(f"{path}: {len(roots)} modules that nothing instantiates, give --top")
    return roots[0]


def wiring(frozen, eco, frozen_pins, eco_pins):
    if frozen_pins == eco_pins:
        return ()
    names = frozen.net_names()
    before, after = dict(frozen_pins), dict(eco_pins)
    moved = []
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin, ""), after.get(pin, "")
        old_identity, new_identity = frozen.identity(old, names), eco.identity(new, names)
        if old_identity != new_identity:
            new_text = shown(new) + (" (new net)" if eco.is_new(new, names) else "")
            moved.append((pin, shown(old), new_text, old_identity, new_identity))
    return tuple(moved)


def compare(frozen, eco, skip=()):
    skip = set(skip)
    changes = []
    for name in sorted(set(eco.instances) - set(frozen.instances) - skip):
        changes.append(Change("added", name, eco.instances[name][0], wiring(frozen, eco, (), eco.instances[name][1])))
    for name in sorted(set(frozen.instances) - set(eco.instances) - skip):
        changes.append(Change("removed", name, frozen.instances[name][0], ()))
    for name in sorted(set(frozen.instances) & set(eco.instances) - skip):
        (frozen_master, frozen_pins), (eco_master, eco_pins) = frozen.instances[name], eco.instances[name]

        # A spare's output net can keep its frozen name and still gain loads, so its own pins may all
        # match. The loads of its input nets are left alone, because a spare flop's scan input shares
        # its net with the functional load of the register ahead of it in the chain.
        moved = wiring(frozen, eco, frozen_pins, eco_pins)
        if is_spare(name, frozen_master) and frozen_master == eco_master:
            if moved or frozen.loads(name) != eco.loads(name):
                changes.append(Change("spare_used", name, eco_master, moved))
            continue

        if frozen_master == eco_master and not moved:
            continue
        if function_of(frozen_master) == function_of(eco_master) and not moved:
            changes.append(Change("resized", name, f"{frozen_master} -> {eco_master}", ()))
        else:
            changes.append(Change("changed", name, f"{frozen_master} -> {eco_master}", moved))
    return changes


def signature(change):
    return (change.kind, change.name, change.detail,
            tuple((pin, old, new) for pin, _, _, old, new in change.wiring))


def tally(changes):
    return {kind: sum(1 for change in changes if change.kind == kind) for kind in KINDS}


def spare_count(module):
    return sum(1 for name, (master, _) in module.instances.items() if is_spare(name, master))


def listing_lines(owner, changes):
    lines = []
    for change in changes:
        lines.append(f"{owner} {change.kind} {change.name} {change.detail}")
        if change.kind in ("spare_used", "changed"):
            lines += [f"{owner} connection {change.name}/{pin} {old} -> {new}"
                      for pin, old, new, _, _ in change.wiring]
    return lines


def lane_pairs(values, option):
    lanes = {}
    for value in values:
        instance, separator, path = value.partition("=")
        if not separator or not instance or not path:
            raise NetlistError(f"{option} takes INSTANCE=NETLIST, not '{value}'")
        if instance in lanes:
            raise NetlistError(f"{option} gives {instance} twice")
        lanes[instance] = path
    return lanes


def short(digest):
    return digest[:16]


def inputs_sentence(build, top_path, top_digest, lanes, digests):
    groups = {}
    for instance, path in lanes.items():
        groups.setdefault((path, digests[instance]), []).append(f"``{instance}``")
    parts = [f"the top from ``{top_path}`` (sha256 ``{short(top_digest)}``)"]
    for (path, digest), instances in groups.items():
        parts.append(f"{', '.join(instances)} from ``{path}`` (sha256 ``{short(digest)}``)")
    sentence = f"The {build} build reads " + ", ".join(parts[:-1]) + " and " + parts[-1] + "."
    if len(lanes) > 1 and len(groups) == 1:
        sentence += f" Every lane instance of the {build} build reads the same netlist file."
    return sentence




def main():
    parser = argparse.ArgumentParser(description="Count the spares that the late change uses and the instances "
                                     "that it adds, removes, resizes and changes in each lane instance and at the top.")
    parser.add_argument("--frozen-top", required=True, help="final netlist of the frozen top")
    parser.add_argument("--eco-top", required=True, help="final netlist of the ECO top")
    parser.add_argument("--frozen-lane", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="netlist of one lane instance in the frozen build, once per instance")
    parser.add_argument("--eco-lane", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="netlist of one lane instance in the ECO build, once per instance")
    parser.add_argument("--top", help="top module name, when the top netlist holds several roots")
    parser.add_argument("--out", required=True, help="file for the tables")
    parser.add_argument("--list", help="file for every differing instance, one a line")
    options = parser.parse_args()

    try:
        # take the lane instances
        frozen_lanes = lane_pairs(options.frozen_lane, "--frozen-lane")
        eco_lanes = lane_pairs(options.eco_lane, "--eco-lane")
        if not frozen_lanes:
            raise NetlistError("no lane instance given")
        if set(frozen_lanes) != set(eco_lanes):
            missing = sorted(set(frozen_lanes) ^ set(eco_lanes))
            raise NetlistError(f"lane instances given for one build only: {', '.join(missing)}")

        # read both tops
        frozen_netlist, frozen_top_digest = read_netlist(options.frozen_top)
        eco_netlist, eco_top_digest = read_netlist(options.eco_top)
        frozen_name = top_module(options.frozen_top, frozen_netlist, options.top)
        eco_name = top_module(options.eco_top, eco_netlist, options.top)
        if frozen_name != eco_name:
            raise NetlistError(f"the tops differ in name: {frozen_name} and {eco_name}")
        frozen_top, eco_top = frozen_netlist[frozen_name], eco_netlist[eco_name]

        # check that every hardened instance has a netlist of its own
        for build, top, path in (("frozen", frozen_top, options.frozen_top), ("ECO", eco_top, options.eco_top)):
            for instance in frozen_lanes:
                if instance not in top.instances:
                    raise NetlistError(f"{path}: no instance {instance} in {frozen_name}")
            masters = {top.instances[instance][0] for instance in frozen_lanes}
            unlisted = sorted(name for name, (master, _) in top.instances.items()
                              if master in masters and name not in frozen_lanes)
            if unlisted:
                raise NetlistError(f"{path}: no lane netlist given for {', '.join(unlisted)} of the {build} build")

        # compare each lane instance with its own netlists
        rows = []
        listing = []
        used_by_owner = {}
        lane_changes = {}
        pins_changed = 0
        frozen_digests, eco_digests = {}, {}
        for instance in frozen_lanes:
            module_pair = []
            for build, top, lanes, digests in (("frozen", frozen_top, frozen_lanes, frozen_digests),
                                               ("ECO", eco_top, eco_lanes, eco_digests)):
                master = top.instances[instance][0]
                modules, digests[instance] = read_netlist(lanes[instance])
                if master not in modules:
                    raise NetlistError(f"{lanes[instance]}: no module {master}, which {instance} of the "
                                       f"{build} top instantiates")
                module_pair.append(modules[master])
            changes = compare(*module_pair)
            counts = tally(changes)
            spares = spare_count(module_pair[0])
            top_wiring = wiring(frozen_top, eco_top, frozen_top.instances[instance][1], eco_top.instances[instance][1])
            pins = "unchanged" if frozen_top.instances[instance][0] == eco_top.instances[instance][0] \
                and not top_wiring else "changed"
            pins_changed += pins == "changed"
            lane_changes[instance] = {signature(change) for change in changes} | {("pins", pins, top_wiring)}
            used_by_owner[instance] = collections.Counter(change.detail for change in changes
                                                          if change.kind == "spare_used")
            rows.append([f"``{instance}``", len(module_pair[0].instances), len(module_pair[1].instances), spares,
                         counts["spare_used"], counts["added"], counts["removed"], counts["resized"],
                         counts["changed"], pins])
            listing += listing_lines(instance, changes)
            print(f"{instance}: {counts['spare_used']} of {spares} spares used, {counts['added']} added, "
                  f"{counts['removed']} removed, {counts['resized']} resized, {counts['changed']} changed, "
                  f"pins at the top {pins}", file=sys.stderr)

        # compare the top outside the lanes
        changes = compare(frozen_top, eco_top, skip=frozen_lanes)
        counts = tally(changes)
        spares = spare_count(frozen_top)
        used_by_owner[frozen_name] = collections.Counter(change.detail for change in changes
                                                         if change.kind == "spare_used")
        own_frozen = len(set(frozen_top.instances) - set(frozen_lanes))
        own_eco = len(set(eco_top.instances) - set(frozen_lanes))
        rows.append([f"``{frozen_name}`` outside the lanes", own_frozen, own_eco, spares, counts["spare_used"],
                     counts["added"], counts["removed"], counts["resized"], counts["changed"], ""])
        listing += listing_lines(frozen_name, changes)
        print(f"{frozen_name} outside the lanes: {counts['spare_used']} of {spares} spares used, "
              f"{counts['added']} added, {counts['removed']} removed, {counts['resized']} resized, "
              f"{counts['changed']} changed", file=sys.stderr)
    except NetlistError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    # compare the lanes with the first one
    instances = list(frozen_lanes)
    first = instances[0]
    differing = [instance for instance in instances[1:] if lane_changes[instance] != lane_changes[first]]
    agreement = []
    if differing:
        agreement.append(f"The changes in {', '.join(differing)} differ from those in {first}, "
                         f"instance by instance.")
        for instance in differing:
            extra = len(lane_changes[instance] - lane_changes[first])
            lacking = len(lane_changes[first] - lane_changes[instance])
            agreement.append(f"{instance} has {plural(extra, 'change')} that {first} lacks, and lacks "
                             f"{lacking:,} of those in {first}.")
    elif len(instances) > 1:
        agreement.append(f"Every lane instance has exactly the changes of {first}, instance by instance.")

    # add the totals
    totals = [sum(row[column] for row in rows) for column in range(1, 9)]
    rows.append(["Total"] + totals + ["unchanged" if not pins_changed else f"{pins_changed} changed"])
    added, removed, resized = totals[4], totals[5], totals[6]
    if added or removed or resized:
        metal = (f"The ECO adds {plural(added, 'instance')}, removes {removed:,} and resizes {resized:,}, "
                 f"so it is not a metal-only change.")
    else:
        metal = "No instance is added, removed or resized, so the netlists differ in their connections alone."

    # write the report
    lines = [inputs_sentence("frozen", options.frozen_top, frozen_top_digest, frozen_lanes, frozen_digests),
             inputs_sentence("ECO", options.eco_top, eco_top_digest, eco_lanes, eco_digests),
             "A net of the frozen build is matched by name. A net that the frozen netlist lacks is new, "
             "and it is matched between lane instances by the pins that it connects."]
    if agreement:
        lines.append(" ".join(agreement))
    lines.append(metal)
    header = ["Instance", "Frozen instances", "ECO instances", "Spares", "Spares used", "Added", "Removed",
              "Resized", "Changed", "Pins at the top"]
    table = list_table(header, [[row[0]] + [f"{cell:,}" if isinstance(cell, int) else cell for cell in row[1:]]
                                for row in rows], "16 10 10 8 8 8 8 8 8 16")
    report = "\n\n".join(lines) + "\n\n" + "\n".join(table) + "\n"

    # count the used spares by master
    masters = sorted(set().union(*used_by_owner.values()))
    if masters:
        owners = list(used_by_owner)
        type_rows = [[f"``{master}``"] + [used_by_owner[owner][master] for owner in owners]
                     + [sum(used_by_owner[owner][master] for owner in owners)] for master in masters]
        type_rows.append(["Total"] + [sum(used_by_owner[owner].values()) for owner in owners]
                         + [sum(sum(counter.values()) for counter in used_by_owner.values())])
        widths = " ".join(["28"] + ["9"] * (len(owners) + 1))
        header = ["Spares used"] + [f"``{owner}``" for owner in owners] + ["Total"]
        report += "\n" + "\n".join(list_table(header, [[str(cell) for cell in row] for row in type_rows], widths)) + "\n"
    else:
        report += "\nNo spare is used.\n"

    print(report, end="")
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write(report)
    if options.list:
        with open(options.list, "w") as out:
            out.write("\n".join(listing) + ("\n" if listing else ""))
    print(f"wrote {options.out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
