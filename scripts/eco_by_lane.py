#!/usr/bin/env python3
# Netlist changes of the late change by lane

import argparse
import hashlib
import os
import re
import sys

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

# A kit cell is FUNCTION, an optional drive after "x" and the threshold flavour, e.g. AO32x1_ASAP7_75t_SL.
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)(?:x(?P<drive>p?[0-9][0-9A-Za-z]*))?_ASAP7_75t_(?P<flavour>[A-Z]+)$")


class NetlistError(Exception):
    pass


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group("function") if match else master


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
        return tuple(sorted(pins))

    def module(self):
        self.take("module")
        name = self.identifier()
        self.skip_statement()
        instances = {}
        while self.peek()[1] != "endmodule":
            kind, text, _ = self.peek()
            if kind == "name" and text in DECLARATIONS:
                self.skip_statement()
                continue

            # keep each assignment as an instance of its own, so that a changed one counts
            if kind == "name" and text == "assign":
                self.take("assign")
                while True:
                    target = self.expression("=")
                    self.take("=")
                    instances[f"assign {target}"] = ("assign", (("=", self.expression(",;")),))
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
        return name, instances

    def netlist(self):
        modules = {}
        while self.position < len(self.tokens):
            name, instances = self.module()
            if name in modules:
                self.fail(f"module {name} is given twice")
            modules[name] = instances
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
    used = {master for instances in modules.values() for master, _ in instances.values()}
    roots = [module for module in modules if module not in used]
    if len(roots) != 1:
        raise NetlistError(f"{path}: {len(roots)} modules that nothing instantiates, give --top")
    return roots[0]


def compare(frozen, eco, skip=()):
    changes = []
    for name in sorted(set(eco) - set(frozen) - set(skip)):
        changes.append(("added", name, eco[name][0]))
    for name in sorted(set(frozen) - set(eco) - set(skip)):
        changes.append(("removed", name, frozen[name][0]))
    for name in sorted(set(frozen) & set(eco) - set(skip)):
        (frozen_master, frozen_pins), (eco_master, eco_pins) = frozen[name], eco[name]
        if frozen_master == eco_master and frozen_pins == eco_pins:
            continue
        if function_of(frozen_master) == function_of(eco_master) and frozen_pins == eco_pins:
            changes.append(("resized", name, f"{frozen_master} -> {eco_master}"))
        else:
            changes.append(("changed", name, f"{frozen_master} -> {eco_master}"))
    return changes


def tally(changes):
    kinds = ("added", "removed", "resized", "changed")
    return {kind: sum(1 for change in changes if change[0] == kind) for kind in kinds}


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


def list_table(rows):
    widths = "16 12 12 10 10 10 10 20"
    header = ["Instance", "Frozen instances", "ECO instances", "Added", "Removed", "Resized", "Changed",
              "Pins at the top"]
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the late change adds, removes, "
                                     "resizes and changes in each lane instance and at the top.")
    parser.add_argument("--frozen-top", required=True, help="final netlist of the frozen top")
    parser.add_argument("--eco-top", required=True, help="final netlist of the ECO top")
    parser.add_argument("--frozen-lane", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="netlist of one lane instance in the frozen build, once per instance")
    parser.add_argument("--eco-lane", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="netlist of one lane instance in the ECO build, once per instance")
    parser.add_argument("--top", help="top module name, when the top netlist holds several roots")
    parser.add_argument("--out", required=True, help="file for the table")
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
                if instance not in top:
                    raise NetlistError(f"{path}: no instance {instance} in {frozen_name}")
            masters = {top[instance][0] for instance in frozen_lanes}
            unlisted = sorted(name for name, (master, _) in top.items()
                              if master in masters and name not in frozen_lanes)
            if unlisted:
                raise NetlistError(f"{path}: no lane netlist given for {', '.join(unlisted)} of the {build} build")

        # compare each lane instance with its own netlists
        rows = []
        listing = []
        lane_changes = {}
        frozen_digests, eco_digests = {}, {}
        for instance in frozen_lanes:
            module_pair = []
            for build, top, lanes, digests in (("frozen", frozen_top, frozen_lanes, frozen_digests),
                                               ("ECO", eco_top, eco_lanes, eco_digests)):
                master = top[instance][0]
                modules, digests[instance] = read_netlist(lanes[instance])
                if master not in modules:
                    raise NetlistError(f"{lanes[instance]}: no module {master}, which {instance} of the "
                                       f"{build} top instantiates")
                module_pair.append(modules[master])
            changes = compare(*module_pair)
            counts = tally(changes)
            pins = "unchanged" if frozen_top[instance] == eco_top[instance] else "changed"
            lane_changes[instance] = set(changes) | {("pins", pins, "")}
            rows.append([f"``{instance}``", f"{len(module_pair[0]):,}", f"{len(module_pair[1]):,}",
                         counts["added"], counts["removed"], counts["resized"], counts["changed"], pins])
            listing += [f"{instance} {kind} {name} {detail}" for kind, name, detail in changes]
            print(f"{instance}: {counts['added']} added, {counts['removed']} removed, {counts['resized']} resized, "
                  f"{counts['changed']} changed, pins at the top {pins}", file=sys.stderr)

        # compare the top outside the lanes
        changes = compare(frozen_top, eco_top, skip=frozen_lanes)
        counts = tally(changes)
        own_frozen = len(set(frozen_top) - set(frozen_lanes))
        own_eco = len(set(eco_top) - set(frozen_lanes))
        rows.append([f"``{frozen_name}`` outside the lanes", f"{own_frozen:,}", f"{own_eco:,}",
                     counts["added"], counts["removed"], counts["resized"], counts["changed"], ""])
        listing += [f"{frozen_name} {kind} {name} {detail}" for kind, name, detail in changes]
        print(f"{frozen_name} outside the lanes: {counts['added']} added, {counts['removed']} removed, "
              f"{counts['resized']} resized, {counts['changed']} changed", file=sys.stderr)
    except NetlistError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    # compare the lanes with the first one
    instances = list(frozen_lanes)
    first = instances[0]
    differing = [instance for instance in instances[1:] if lane_changes[instance] != lane_changes[first]]
    if differing:
        agreement = f"The changes in {', '.join(differing)} differ from those in {first}, instance by instance."
    elif len(instances) > 1:
        agreement = f"Every lane instance has exactly the changes of {first}, instance by instance."
    else:
        agreement = ""

    # write the report
    lines = [inputs_sentence("frozen", options.frozen_top, frozen_top_digest, frozen_lanes, frozen_digests),
             inputs_sentence("ECO", options.eco_top, eco_top_digest, eco_lanes, eco_digests)]
    if agreement:
        lines.append(agreement)
    report = "\n\n".join(lines) + "\n\n" + "\n".join(list_table([[str(cell) for cell in row] for row in rows])) + "\n"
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
