#!/usr/bin/env python3
"""Compare a built LEF abstract of the block with the drop-in reference of release 1."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

MACRO = "alnilam_cf"

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FIXEDMASK", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_STATEMENTS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
                  "MUSTJOIN", "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}

# Any difference in these fails the check, and every other one is listed.
JUDGED = ("size", "pin names", "directions", "uses", "layers", "shapes", "pin order")

# ANTENNA STATEMENTS
# The gate area and the ratio limits hold for the oxide model named last in
# the pin, so they are keyed by it.
ANTENNA_BY_MODEL = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
ANTENNA_PLAIN = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA"}
ANTENNA_LAYER_NEEDED = {"ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
OXIDES = {"OXIDE1", "OXIDE2", "OXIDE3", "OXIDE4"}

# A statement that runs into one of these words at the start of a line has
# lost its semicolon.
KEYWORDS = (LIBRARY_STATEMENTS | MACRO_STATEMENTS | PIN_STATEMENTS | SHAPES | ANTENNA_BY_MODEL | ANTENNA_PLAIN
            | {"ANTENNAMODEL", "LAYER", "PIN", "PORT", "OBS", "DENSITY", "MACRO", "UNITS", "END"})


class LefError(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def show(value):
    return format(value.normalize(), "f")


def tokenize(path):
    text = path.read_text()
    tokens, line, last_line = [], 1, 0
    position = 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|"|[^\s"]+', text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        if word == '"':
            raise LefError(f"{path}:{line}: unterminated string")
        if word.startswith("#"):
            continue
        for part in ([word[:-1], ";"] if len(word) > 1 and word.endswith(";") and word[0] != '"' else [word]):
            tokens.append((part, line, line != last_line))
            last_line = line
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def error(self, line, message):
        raise LefError(f"{self.path}:{line}: {message}")

    def at_end(self):
        return self.index >= len(self.tokens)

    def next(self, inside):
        if self.at_end():
            raise LefError(f"{self.path}: the file ends inside {inside}")
        word, line, _ = self.tokens[self.index]
        self.index += 1
        return word, line

    def statement(self, keyword, line):
        words = []
        while True:
            if self.at_end():
                self.error(line, f"{keyword} statement has no ';'")
            word, _, first = self.tokens[self.index]
            self.index += 1
            if word == ";":
                return words
            if word == "END" or (first and word in KEYWORDS):
                self.error(line, f"{keyword} statement has no ';'")
            words.append(word)

    def end(self, name, inside):
        word, line = self.next(inside)
        if word != name:
            self.error(line, f"expected END {name}, found END {word}")

    # LIBRARY
    def library(self):
        header, macros = {}, []
        while not self.at_end():
            word, line = self.next("the library")
            if word in LIBRARY_STATEMENTS:
                words = self.statement(word, line)
                key = f"{word} {words[0]}" if word == "USEMINSPACING" and words else word
                self.once(header, key, " ".join(words), line)
            elif word == "UNITS":
                self.units(header, line)
            elif word == "PROPERTYDEFINITIONS":
                self.property_definitions(header)
            elif word in ("SITE", "VIA"):
                name, _ = self.next(word)
                self.once(header, f"{word} {name}", self.named_block(word, name, line), line)
            elif word == "MACRO":
                macros.append(self.macro(line))
            elif word == "END":
                self.end("LIBRARY", "the library")
                if not self.at_end():
                    self.error(self.tokens[self.index][1], "text after END LIBRARY")
            else:
                self.error(line, f"{word} is not a statement of a block abstract")
        return header, macros

    def once(self, table, key, value, line):
        if key in table:
            self.error(line, f"second {key}")
        table[key] = value

    def units(self, header, line):
        while True:
            word, line = self.next("UNITS")
            if word == "END":
                self.end("UNITS", "UNITS")
                return
            words = self.statement(word, line)
            if len(words) != 2 or number(words[1]) is None:
                self.error(line, f"cannot read the UNITS statement {word}")
            self.once(header, f"UNITS {word} {words[0]}", words[1], line)

    def property_definitions(self, header):
        while True:
            word, line = self.next("PROPERTYDEFINITIONS")
            if word == "END":
                self.end("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
                return
            words = self.statement(word, line)
            if not words:
                self.error(line, "cannot read the property definition")
            self.once(header, f"PROPERTYDEFINITIONS {word} {words[0]}", " ".join(words[1:]), line)

    # A site or via definition is compared as its text.
    def named_block(self, kind, name, line):
        statements = []
        while True:
            word, line = self.next(f"{kind} {name}")
            if word == "END":
                self.end(name, f"{kind} {name}")
                return " ; ".join(statements)
            if word in ("DEFAULT", "GENERATED") and not statements:
                statements.append(word)
                continue
            statements.append(" ".join([word] + self.statement(word, line)))

    # MACRO
    def macro(self, line):
        name, _ = self.next("MACRO")
        macro = {"name": name, "line": line, "size": None, "pins": [], "obs": [], "other": {}}
        names = set()
        while True:
            word, line = self.next(f"MACRO {name}")
            if word == "END":
                self.end(name, f"MACRO {name}")
                break
            if word == "PIN":
                pin = self.pin(line)
                if pin["name"] in names:
                    self.error(line, f"second PIN {pin['name']}")
                names.add(pin["name"])
                macro["pins"].append(pin)
            elif word == "OBS":
                macro["obs"].extend(self.geometry("OBS", line)[0])
            elif word == "DENSITY":
                self.once(macro["other"], "DENSITY", self.density(line), line)
            elif word == "SIZE":
                words = self.statement(word, line)
                if len(words) != 3 or words[1] != "BY" or None in (number(words[0]), number(words[2])):
                    self.error(line, "cannot read SIZE")
                if macro["size"] is not None:
                    self.error(line, "second SIZE")
                macro["size"] = (number(words[0]), number(words[2]))
            elif word in MACRO_STATEMENTS:
                words = self.statement(word, line)
                key = f"PROPERTY {words[0]}" if word == "PROPERTY" and words else word
                macro["other"].setdefault(key, []).append(" ".join(words))
            else:
                self.error(line, f"{word} is not a MACRO statement")
        if macro["size"] is None:
            self.error(macro["line"], f"MACRO {name} has no SIZE")
        return macro

    def density(self, line):
        statements = []
        while True:
            word, line = self.next("DENSITY")
            if word == "END":
                return " ; ".join(statements)
            if word not in ("LAYER", "RECT"):
                self.error(line, f"{word} is not a DENSITY statement")
            statements.append(" ".join([word] + self.statement(word, line)))

    # PIN
    def pin(self, line):
        name, _ = self.next("PIN")
        pin = {"name": name, "direction": None, "use": None, "ports": [], "antenna": {}, "other": {}}
        model = "OXIDE1"
        while True:
            word, line = self.next(f"PIN {name}")
            if word == "END":
                self.end(name, f"PIN {name}")
                return pin
            if word == "PORT":
                shapes, port_class = self.geometry("PORT", line)
                pin["ports"].append(shapes)
                if port_class is not None:
                    pin["other"].setdefault("PORT CLASS", []).append(port_class)
            elif word in ("DIRECTION", "USE"):
                value = " ".join(self.statement(word, line))
                if value not in (DIRECTIONS if word == "DIRECTION" else USES):
                    self.error(line, f"{word} {value} is not a LEF {word.lower()}")
                if pin[word.lower()] is not None:
                    self.error(line, f"second {word} in PIN {name}")
                pin[word.lower()] = value
            elif word == "ANTENNAMODEL":
                words = self.statement(word, line)
                if len(words) != 1 or words[0] not in OXIDES:
                    self.error(line, "cannot read ANTENNAMODEL")
                model = words[0]
            elif word in ANTENNA_BY_MODEL or word in ANTENNA_PLAIN:
                words = self.statement(word, line)
                layer = None
                if len(words) == 3 and words[1] == "LAYER":
                    layer = words[2]
                elif len(words) != 1:
                    self.error(line, f"cannot read {word}")
                if number(words[0]) is None or (layer is None and word in ANTENNA_LAYER_NEEDED):
                    self.error(line, f"cannot read {word}")
                key = " ".join([word] + ([model] if word in ANTENNA_BY_MODEL and model != "OXIDE1" else [])
                               + ([f"LAYER {layer}"] if layer else []))
                self.once(pin["antenna"], key, words[0], line)
            elif word in PIN_STATEMENTS:
                words = self.statement(word, line)
                key = f"PROPERTY {words[0]}" if word == "PROPERTY" and words else word
                pin["other"].setdefault(key, []).append(" ".join(words))
            else:
                self.error(line, f"{word} is not a PIN statement")

    # PORT AND OBS
    # Every shape becomes (layer, kind, coordinates) with the numbers written
    # alike in both files, and a rectangle's corners ordered.
    def geometry(self, kind, line):
        shapes, layer, port_class = [], None, None
        while True:
            word, line = self.next(kind)
            if word == "END":
                return shapes, port_class
            if word not in SHAPES and word not in ("LAYER", "CLASS"):
                self.error(line, f"{word} is not a {kind} statement")
            words = self.statement(word, line)
            if word == "LAYER":
                layer = self.layer(words, line)
            elif word == "CLASS" and kind == "PORT":
                if len(words) != 1 or words[0] not in ("NONE", "CORE", "BUMP"):
                    self.error(line, "cannot read the PORT CLASS")
                port_class = words[0]
            elif word in SHAPES:
                if layer is None and word != "VIA":
                    self.error(line, f"{word} before any LAYER")
                shapes.append((layer if word != "VIA" else "-", word, self.coordinates(word, words, line)))
            else:
                self.error(line, f"CLASS is not an {kind} statement")

    def layer(self, words, line):
        if not words:
            self.error(line, "LAYER without a name")
        index = 1
        while index < len(words):
            if words[index] == "EXCEPTPGNET":
                index += 1
            elif words[index] in ("SPACING", "DESIGNRULEWIDTH", "WIDTH") and index + 1 < len(words) \
                    and number(words[index + 1]) is not None:
                words[index + 1] = show(number(words[index + 1]))
                index += 2
            else:
                self.error(line, f"cannot read LAYER {' '.join(words)}")
        return " ".join(words)

    def coordinates(self, kind, words, line):
        prefix = []
        if words[:1] == ["MASK"]:
            if len(words) < 2 or not words[1].isdigit():
                self.error(line, f"cannot read the MASK of {kind}")
            prefix, words = words[:2], words[2:]
        if words[:1] == ["ITERATE"]:
            values = [show(number(word)) if number(word) is not None else word for word in words[1:]]
            if any(word not in ("DO", "BY", "STEP") and number(word) is None for word in words[1:]):
                self.error(line, f"cannot read {kind} ITERATE")
            return " ".join(prefix + ["ITERATE"] + values)
        if kind == "VIA":
            values = [number(word) for word in words[:2]]
            if len(words) != 3 or None in values:
                self.error(line, "cannot read VIA")
            return " ".join(prefix + [show(value) for value in values] + [words[2]])
        values = [number(word) for word in words]
        if None in values:
            self.error(line, f"cannot read {kind}")
        if kind == "RECT":
            if len(values) != 4:
                self.error(line, "a RECT needs two corners")
            values = [min(values[0], values[2]), min(values[1], values[3]),
                      max(values[0], values[2]), max(values[1], values[3])]
        elif len(values) % 2 or len(values) < (6 if kind == "POLYGON" else 2):
            self.error(line, f"cannot read the points of {kind}")
        return " ".join(prefix + [show(value) for value in values])


def read(path):
    if not path.is_file():
        raise LefError(f"no file {path}")
    header, macros = Parser(path).library()
    if [macro["name"] for macro in macros] != [MACRO]:
        raise LefError(f"{path} holds the macros {' '.join(m['name'] for m in macros) or '(none)'}, "
                       f"not exactly the one {MACRO}")
    return header, macros[0]


def shape_text(shape):
    layer, kind, values = shape
    return f"{kind} {values}" if layer == "-" else f"{layer} {kind} {values}"


def compare(reference_path, built_path):
    reference_header, reference = read(reference_path)
    built_header, built = read(built_path)
    counts = {item: [0, 0] for item in JUDGED + ("antenna statements", "other statements", "obstructions")}
    failing = []
    listed = []

    def count(item, compared, equal):
        counts[item][0] += compared
        counts[item][1] += equal

    def list_tables(item, first, second, counted):
        for key in sorted(set(first) | set(second)):
            values = first.get(key), second.get(key)
            equal = values[0] == values[1] or (None not in values and number(values[0]) is not None
                                               and number(values[0]) == number(values[1]))
            count(counted, 1, equal)
            if not equal:
                listed.append((item, key, first.get(key, "(none)"), second.get(key, "(none)")))

    # SIZE
    size_equal = reference["size"] == built["size"]
    count("size", 1, size_equal)
    if not size_equal:
        failing.append("SIZE: reference {} BY {}, built {} BY {}".format(*map(show, reference["size"] + built["size"])))

    # PIN NAMES AND ORDER
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    built_pins = {pin["name"]: pin for pin in built["pins"]}
    count("pin names", len(set(reference_pins) | set(built_pins)), len(set(reference_pins) & set(built_pins)))
    for name in reference_pins:
        if name not in built_pins:
            failing.append(f"pin {name}: in the reference only")
    for name in built_pins:
        if name not in reference_pins:
            failing.append(f"pin {name}: in the built LEF only")

    # Order is judged on the pins that both files hold, so that a missing pin
    # is reported once and not as a shift of every later pin.
    reference_order = [name for name in reference_pins if name in built_pins]
    built_order = [name for name in built_pins if name in reference_pins]
    count("pin order", 1, reference_order == built_order)
    for position, (first, second) in enumerate(zip(reference_order, built_order), 1):
        if first != second:
            failing.append(f"pin order: place {position} holds {first} in the reference, {second} in the built LEF")

    # PINS IN BOTH
    for name in reference_order:
        first, second = reference_pins[name], built_pins[name]
        for item in ("direction", "use"):
            equal = first[item] == second[item]
            count(f"{item}s", 1, equal)
            if not equal:
                failing.append(f"pin {name}: {item.upper()} reference {first[item]}, built {second[item]}")

        layers = [sorted({shape[0] for port in pin["ports"] for shape in port if shape[0] != "-"})
                  for pin in (first, second)]
        count("layers", 1, layers[0] == layers[1])
        if layers[0] != layers[1]:
            failing.append(f"pin {name}: layers reference {' '.join(layers[0]) or '(none)'}, "
                           f"built {' '.join(layers[1]) or '(none)'}")

        shapes = [Counter(shape for port in pin["ports"] for shape in port) for pin in (first, second)]
        count("shapes", sum(shapes[0].values()), sum((shapes[0] & shapes[1]).values()))
        for shape in sorted((shapes[0] - shapes[1]).elements()):
            failing.append(f"pin {name}: shape in the reference only: {shape_text(shape)}")
        for shape in sorted((shapes[1] - shapes[0]).elements()):
            failing.append(f"pin {name}: shape in the built LEF only: {shape_text(shape)}")
        if shapes[0] == shapes[1]:
            ports = [sorted(sorted(port) for port in pin["ports"]) for pin in (first, second)]
            if ports[0] != ports[1]:
                failing.append(f"pin {name}: the same shapes are grouped into other PORTs "
                               f"({len(first['ports'])} in the reference, {len(second['ports'])} built)")

        list_tables(name, first["antenna"], second["antenna"], "antenna statements")
        list_tables(name, {key: " | ".join(values) for key, values in first["other"].items()},
                    {key: " | ".join(values) for key, values in second["other"].items()}, "other statements")

    # LISTED ONLY
    list_tables("(library)", reference_header, built_header, "other statements")
    list_tables("(macro)", {key: " | ".join(value) if isinstance(value, list) else value
                            for key, value in reference["other"].items()},
                {key: " | ".join(value) if isinstance(value, list) else value for key, value in built["other"].items()},
                "other statements")
    obstructions = [Counter(macro["obs"]) for macro in (reference, built)]
    count("obstructions", sum(obstructions[0].values()), sum((obstructions[0] & obstructions[1]).values()))
    for shape in sorted((obstructions[0] - obstructions[1]).elements()):
        listed.append(("(macro)", "OBS", shape_text(shape), "(none)"))
    for shape in sorted((obstructions[1] - obstructions[0]).elements()):
        listed.append(("(macro)", "OBS", "(none)", shape_text(shape)))
    return counts, failing, listed


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest() if path.is_file() else "(no file)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="release 1's abstract")
    parser.add_argument("--built", type=Path, required=True, help="the abstract that make views built")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    lines = [f"reference  {arguments.reference}  sha256 {digest(arguments.reference)}",
             f"built      {arguments.built}  sha256 {digest(arguments.built)}", ""]
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    try:
        counts, failing, listed = compare(arguments.reference, arguments.built)
    except (LefError, OSError, UnicodeDecodeError) as error:
        summary = f"LEF FAIL cannot compare: {error}"
        arguments.report.write_text("\n".join(lines + [summary]) + "\n")
        print(summary)
        return 2

    # REPORT
    lines += ["EQUAL ITEMS"] + table([("item", "compared", "equal", "judged")]
                                     + [(item, str(compared), str(equal), "yes" if item in JUDGED else "listed")
                                        for item, (compared, equal) in counts.items()])
    lines += ["", f"FAILING DIFFERENCES ({len(failing)})"] + (failing or ["none"])
    lines += ["", f"LISTED DIFFERENCES ({len(listed)})",
              "Antenna areas, obstructions and every other statement, for the top level's antenna check."]
    lines += table([("pin", "statement", "reference", "built")] + listed) if listed else ["none"]
    verdict = "FAIL" if failing else "PASS"
    equal = ", ".join(f"{item} {equal}/{compared}" for item, (compared, equal) in counts.items() if item in JUDGED)
    summary = f"LEF {verdict} {MACRO}: {len(failing)} failing and {len(listed)} listed differences; equal: {equal}"
    arguments.report.write_text("\n".join(lines + ["", summary]) + "\n")
    print(summary)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
