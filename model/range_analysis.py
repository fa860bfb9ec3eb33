import argparse
import heapq
import math
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.threshold import BACKGROUND_MAX, TARGET_MAX, WINDOW_MAX, WINDOW_MIN, mismatches, products

DOCUMENT = Path(__file__).resolve().parents[1] / "doc" / "range_analysis.rst"

# INPUTS AND RESIDUES
# The truncation residues are the parts cut off by each floor, in LSB of the result.
VARIABLES = ("B", "w", "r_m", "r_3", "r_4", "Tc")
INTEGER = {"B", "w", "Tc"}
BOX = {
    "B": (Fraction(0), Fraction(BACKGROUND_MAX)),
    "w": (Fraction(WINDOW_MIN), Fraction(WINDOW_MAX)),
    "r_m": (Fraction(0), Fraction(63, 64)),
    "r_3": (Fraction(0), Fraction(255, 256)),
    "r_4": (Fraction(0), Fraction(255, 256)),
    "Tc": (Fraction(0), Fraction(TARGET_MAX)),
}

# ALLOCATED WIDTHS
# Code bits of each quantity as built, fraction bits included.
ALLOCATED = {"m": 12, "p2": 24, "p3": 28, "p4": 32, "Tc": 16, "2Tc": 17, "6Tc": 19}
FRACTION_BITS = {"m": 8, "p2": 8, "p3": 8, "p4": 8, "Tc": 8, "2Tc": 8, "6Tc": 8}

ERROR_SPACE = Fraction(1, 2)
SEARCH_TOLERANCE = 1 / 64


class Polynomial:
    def __init__(self, terms=None):
        self.terms = {exponents: coefficient for exponents, coefficient in (terms or {}).items() if coefficient}

    @classmethod
    def variable(cls, name):
        exponents = tuple(int(other == name) for other in VARIABLES)
        return cls({exponents: Fraction(1)})

    @classmethod
    def constant(cls, value):
        return cls({(0,) * len(VARIABLES): Fraction(value)})

    def __add__(self, other):
        terms = dict(self.terms)
        for exponents, coefficient in other.terms.items():
            terms[exponents] = terms.get(exponents, 0) + coefficient
        return Polynomial(terms)

    def __sub__(self, other):
        return self + other.scale(-1)

    def __mul__(self, other):
        terms = {}
        for left, left_coefficient in self.terms.items():
            for right, right_coefficient in other.terms.items():
                exponents = tuple(a + b for a, b in zip(left, right))
                terms[exponents] = terms.get(exponents, 0) + left_coefficient * right_coefficient
        return Polynomial(terms)

    def scale(self, factor):
        return Polynomial({exponents: coefficient * Fraction(factor) for exponents, coefficient in self.terms.items()})

    def monomials(self):
        return [(exponents, coefficient) for exponents, coefficient in self.terms.items() if any(exponents)]

    def correlated(self):
        """Definition 2: two monomials share a variable."""
        seen = set()
        for exponents, _ in self.monomials():
            support = {index for index, power in enumerate(exponents) if power}
            if seen & support:
                return True
            seen |= support
        return False

    def interval(self, box):
        low = high = Fraction(0)
        for exponents, coefficient in self.terms.items():
            term_low, term_high = Fraction(coefficient), Fraction(coefficient)
            for name, power in zip(VARIABLES, exponents):
                if power:
                    factor_low, factor_high = power_interval(box[name], power)
                    products_ = [term_low * factor_low, term_low * factor_high, term_high * factor_low, term_high * factor_high]
                    term_low, term_high = min(products_), max(products_)
            low += term_low
            high += term_high
        return low, high

    def affine(self, box):
        """Substitute x = centre + radius * e for every variable, giving the AA expression in the e."""
        result = Polynomial.constant(0)
        for exponents, coefficient in self.terms.items():
            term = Polynomial.constant(coefficient)
            for name, power in zip(VARIABLES, exponents):
                low, high = box[name]
                centre = Polynomial.constant((low + high) / 2) + Polynomial.variable(name).scale((high - low) / 2)
                for _ in range(power):
                    term = term * centre
            result = result + term
        return result

    def float_interval(self, lows, highs):
        # every input is non-negative, so each monomial is monotonic in the box
        low = high = 0.0
        for exponents, coefficient in self.float_terms():
            at_low = at_high = coefficient
            for index, power in enumerate(exponents):
                if power:
                    at_low *= lows[index] ** power
                    at_high *= highs[index] ** power
            low += min(at_low, at_high)
            high += max(at_low, at_high)
        return low, high

    def evaluate(self, point):
        total = 0.0
        for exponents, coefficient in self.float_terms():
            value = coefficient
            for variable, power in zip(point, exponents):
                if power:
                    value *= variable**power
            total += value
        return total

    def float_terms(self):
        if not hasattr(self, "_float_terms"):
            self._float_terms = [(exponents, float(coefficient)) for exponents, coefficient in self.terms.items()]
        return self._float_terms

    def text(self):
        parts = []
        for exponents, coefficient in sorted(self.terms.items(), key=lambda item: (-sum(item[0]), item[0])):
            factors = [name if power == 1 else f"{name}^{power}" for name, power in zip(VARIABLES, exponents) if power]
            magnitude = abs(coefficient)
            if magnitude != 1 or not factors:
                factors.insert(0, format_fraction(magnitude))
            sign = "-" if coefficient < 0 else "+"
            parts.append(f"{sign} {' '.join(factors)}")
        text = " ".join(parts)
        return text[2:] if text.startswith("+ ") else "-" + text[2:]


def power_interval(bounds, power):
    low, high = bounds
    values = [low**power, high**power]
    if power % 2 == 0 and low < 0 < high:
        return Fraction(0), max(values)
    return min(values), max(values)


def format_fraction(value):
    value = Fraction(value)
    if value.denominator == 1:
        return str(value.numerator)
    exponent = value.denominator.bit_length() - 1
    if value.denominator == 1 << exponent:
        return f"{value.numerator}/2^{exponent}"
    return f"{value.numerator}/{value.denominator}"


def datapath():
    B, w = Polynomial.variable("B"), Polynomial.variable("w")
    r_m, r_3, r_4 = (Polynomial.variable(name) for name in ("r_m", "r_3", "r_4"))
    target = Polynomial.variable("Tc")
    m = (B * w).scale(Fraction(1, 64)) - r_m
    p2 = B * m
    p3 = (p2 * m).scale(Fraction(1, 256)) - r_3
    p4 = (p3 * m).scale(Fraction(1, 256)) - r_4
    return {"m": m, "p2": p2, "p3": p3, "p4": p4, "Tc": target, "2Tc": target.scale(2), "6Tc": target.scale(6)}


# AFFINE ARITHMETIC

def affine_bounds(polynomial):
    """AA range: every monomial of the AA expression lies in [-|c|, |c|]."""
    expression = polynomial.affine(BOX)
    centre = expression.terms.get((0,) * len(VARIABLES), Fraction(0))
    radius = sum(abs(coefficient) for _, coefficient in expression.monomials())
    return centre - radius, centre + radius, expression


# QUANTIZATION OF THE RESIDUE SYMBOLS

def residue_bits(expression):
    """Bits per residue symbol by the error-space rule, highest uncertainty degree first."""
    residues = [index for index, name in enumerate(VARIABLES) if name.startswith("r_")]
    monomials = []
    for exponents, coefficient in expression.monomials():
        degree = sum(exponents[index] for index in residues)
        if degree:
            monomials.append((sum(exponents), degree, exponents, abs(coefficient)))
    monomials.sort(key=lambda item: (-item[0], -item[1]))

    # Each monomial gets an equal share of the space that is left. Given the whole
    # space, the first monomial of p3 and p4 leaves almost none for the rest.
    space = ERROR_SPACE
    needed = {}
    for position, (_, degree, exponents, magnitude) in enumerate(monomials):
        share = space / (len(monomials) - position)
        bits = 1
        while monomial_error(magnitude, degree, bits) > share:
            bits += 1
        space -= monomial_error(magnitude, degree, bits)
        for index in residues:
            if exponents[index]:
                needed[VARIABLES[index]] = max(needed.get(VARIABLES[index], 1), bits)
    error = Fraction(0)
    for _, degree, exponents, magnitude in monomials:
        bits = min(needed[VARIABLES[index]] for index in residues if exponents[index])
        error += monomial_error(magnitude, degree, bits)
    return needed, error


def monomial_error(magnitude, degree, bits):
    return magnitude * (1 - (1 - Fraction(1, 2 ** (bits - 1))) ** degree)


# BRANCH AND BOUND

def grid(name, bits):
    """Index range and value of a quantized variable."""
    low, high = BOX[name]
    if name in INTEGER:
        return int(low), int(high), lambda index: float(index)
    steps = 2 ** (bits - 1) - 1
    centre, radius = float((low + high) / 2), float((high - low) / 2)
    return -steps, steps, lambda index: centre + radius * index / 2 ** (bits - 1)


def search(polynomial, bits, maximize):
    """Best value of the quantized polynomial over the input box, by best-first branch and bound."""
    sign = 1 if maximize else -1
    names = [name for name, power in zip(VARIABLES, map(any, zip(*polynomial.terms))) if power]
    grids = {name: grid(name, bits.get(name, 0)) for name in names}

    def bound(box):
        lows = [0.0] * len(VARIABLES)
        highs = [0.0] * len(VARIABLES)
        for name, (low, high) in box.items():
            index = VARIABLES.index(name)
            lows[index] = grids[name][2](low)
            highs[index] = grids[name][2](high)
        low, high = polynomial.float_interval(lows, highs)
        return high if maximize else low

    def value_at(box):
        point = [0.0] * len(VARIABLES)
        for name, (low, high) in box.items():
            point[VARIABLES.index(name)] = grids[name][2]((low + high) // 2)
        return polynomial.evaluate(point)

    start = {name: grids[name][:2] for name in names}
    best = value_at(start)
    queue = [(-sign * bound(start), 0, start)]
    visited = 0
    while queue:
        key, _, box = heapq.heappop(queue)
        if -key <= sign * best + SEARCH_TOLERANCE:
            break
        visited += 1
        # inputs before residues, because the residues enter each monomial linearly or squared
        name = max(box, key=lambda item: (box[item][1] > box[item][0] and item in INTEGER,
                                          (box[item][1] - box[item][0]) / (start[item][1] - start[item][0] or 1)))
        low, high = box[name]
        if low == high:
            best = max(best, value_at(box)) if maximize else min(best, value_at(box))
            continue
        middle = (low + high) // 2
        for part in ((low, middle), (middle + 1, high)):
            child = dict(box)
            child[name] = part
            candidate = value_at(child)
            best = max(best, candidate) if maximize else min(best, candidate)
            heapq.heappush(queue, (-sign * bound(child), visited * 2 + len(queue), child))
    return best, visited


# EXHAUSTIVE

def exhaustive():
    ranges = {name: [math.inf, -math.inf] for name in ("m", "p2", "p3", "p4")}
    for background in range(BACKGROUND_MAX + 1):
        for window in range(WINDOW_MIN, WINDOW_MAX + 1):
            for name, value in zip(("m", "p2", "p3", "p4"), products(background, window)):
                bounds = ranges[name]
                if value < bounds[0]:
                    bounds[0] = value
                if value > bounds[1]:
                    bounds[1] = value
    for name, factor in (("Tc", 1), ("2Tc", 2), ("6Tc", 6)):
        ranges[name] = [0, factor * TARGET_MAX]
    return ranges


def code_bits(upper):
    return max(1, math.floor(upper).bit_length())


def analyse():
    rows = []
    for name, polynomial in datapath().items():
        ia_low, ia_high = polynomial.interval(BOX)
        aa_low, aa_high, expression = affine_bounds(polynomial)
        if polynomial.correlated():
            bits, error = residue_bits(expression)
            maximum, visited_high = search(polynomial, bits, maximize=True)
            minimum, visited_low = search(polynomial, bits, maximize=False)
            margin = float(error) + SEARCH_TOLERANCE
            hybrid = (minimum - margin, maximum + margin)
            detail = (bits, error, visited_low + visited_high)
        else:
            hybrid = (float(ia_low), float(ia_high))
            detail = None
        rows.append({
            "name": name,
            "polynomial": polynomial,
            "correlated": polynomial.correlated(),
            "ia": (float(ia_low), float(ia_high)),
            "aa": (float(aa_low), float(aa_high)),
            "hybrid": hybrid,
            "detail": detail,
        })
    ranges = exhaustive()
    for row in rows:
        row["exhaustive"] = tuple(ranges[row["name"]])
        row["hybrid_bits"] = code_bits(row["hybrid"][1])
        row["exhaustive_bits"] = code_bits(row["exhaustive"][1])
        row["allocated"] = ALLOCATED[row["name"]]
    return rows


def truncation_summary():
    kinds = Counter()
    pairs = 0
    zero_target = 0
    examples = {}
    widest = None
    for background in range(BACKGROUND_MAX + 1):
        for window in range(WINDOW_MIN, WINDOW_MAX + 1):
            found = mismatches(background, window)
            pairs += bool(found)
            for low, high, fixed, exact in found:
                kinds[(fixed, exact)] += high - low
                if low == 0:
                    zero_target += 1
                elif exact - fixed > 1:
                    raise AssertionError(f"order drops by {exact - fixed} at B = {background}, w = {window}")
                examples.setdefault((fixed, exact), (background, window, low, high))
                if widest is None or high - low > widest[3] - widest[2]:
                    widest = (background, window, low, high, fixed, exact)
    return kinds, pairs, zero_target, examples, widest


# DOCUMENT

def number(value):
    if float(value).is_integer():
        return f"{int(value):,}"
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def document(rows, truncation):
    kinds, pairs, zero_target, examples, widest = truncation
    total = sum(kinds.values())
    space = (BACKGROUND_MAX + 1) * (WINDOW_MAX - WINDOW_MIN + 1) * (TARGET_MAX + 1)
    lines = [
        "Threshold datapath range analysis",
        "=================================",
        "",
        ".. This file is generated by model/range_analysis.py. Edit the script and",
        "   run it again instead of editing this file.",
        "",
        "The threshold unit computes m, p2, p3 and p4 from the background count B and",
        "the active window w, and compares them with Tc, 2 Tc and 6 Tc. The",
        "integer bits of each quantity are sized with the hybrid range analysis of \"An",
        "Efficient Hybrid Engine to Perform Range Analysis and Allocate Integer",
        "Bit-widths for Arithmetic Circuits\" (Pang, Radecka and Zilic), Section III,",
        "and the result is checked against an exhaustive evaluation of the datapath.",
        "",
        "Datapath model",
        "--------------",
        "",
        "Every quantity is written as a polynomial in the inputs and in the truncation",
        "residues, all in LSB of the code they belong to:",
        "",
        "- B in [0, 4095] and w in [4, 64], integers.",
        "- Tc in [0, 65535], the target code.",
        "- r_m in [0, 63/64], the part of B w / 64 cut off by the floor that forms m.",
        "- r_3 and r_4 in [0, 255/256], the parts cut off when p3 and p4 drop eight",
        "  fraction bits.",
        "",
        "The residues are treated as independent inputs. In the datapath a residue never",
        "exceeds the value it truncates, so the true lower bounds are higher than the",
        "model's.",
        "",
    ]
    for row in rows[:4]:
        lines.append(f"- ``{row['name']} = {row['polynomial'].text()}``")
    lines += [
        "",
        "The comparison operands Tc, 2 Tc and 6 Tc are single monomials.",
        "",
        "Method",
        "------",
        "",
        "The analysis follows the steps of Section III:",
        "",
        "- Definition 2 decides correlation. A polynomial is correlated when two of its",
        "  monomials share a variable.",
        "- A polynomial without correlation is bounded by interval arithmetic (IA),",
        "  which is exact for it.",
        "- A correlated polynomial is first written as an affine (AA) expression, with",
        "  every input x replaced by its centre plus its radius times a symbol in",
        "  [-1, 1]. The AA bounds add the magnitudes of all its monomials.",
        "- The AA expression is then refined. B, w and Tc are integers and are",
        "  quantized exactly. The residue symbols are quantized by the error-space rule",
        "  of Section III (Fig. 7), which starts from an error space of 0.5 LSB and",
        "  serves the monomials of highest uncertainty degree first. Each monomial",
        "  gets an equal share of the space left, not all of it, because with",
        "  coefficients this large the first monomial would otherwise leave almost",
        "  nothing for the others.",
        "- A best-first branch and bound over the quantized inputs, with IA bounds on",
        "  each sub-box, finds the extreme values. It stops when no sub-box can beat",
        "  the best value by more than 1/64 LSB. The hybrid bounds widen the result by",
        "  that margin and by the quantization error bound, so the exact bounds lie",
        "  inside, as in Eqn. (16) of the paper.",
        "- The exhaustive bounds evaluate the datapath bit for bit at all 249,856",
        "  pairs of B and w. Tc and its multiples are exact by IA.",
        "",
        "The integer bits are set by the upper bound. All lower bounds of the model",
        "below 0 come from the residue monomials, and every quantity is the floor of a",
        "product of non-negative integers, so the codes are unsigned.",
        "",
        "Results",
        "-------",
        "",
        "Bounds are in LSB of each code. Bits are code bits, fraction bits included.",
        "",
    ]
    header = ["Quantity", "Corr.", "IA", "AA", "Hybrid", "Exhaustive", "Need", "Allocated", "Format"]
    body = []
    for row in rows:
        fraction = FRACTION_BITS[row["name"]]
        body.append([
            row["name"],
            "yes" if row["correlated"] else "no",
            "[{}, {}]".format(*map(number, row["ia"])),
            "[{}, {}]".format(*map(number, row["aa"])),
            "[{}, {}]".format(*map(number, row["hybrid"])),
            "[{}, {}]".format(*map(number, row["exhaustive"])),
            str(row["hybrid_bits"]),
            str(row["allocated"]),
            f"UQ{row['allocated'] - fraction}.{fraction}",
        ])
    lines += table(header, body)
    lines += [
        "",
        "The refinement of the correlated quantities used these residue widths and",
        "quantization error bounds:",
        "",
    ]
    detail_rows = []
    for row in rows:
        if row["detail"]:
            bits, error, visited = row["detail"]
            detail_rows.append([
                row["name"],
                ", ".join(f"{key} {value}" for key, value in sorted(bits.items())),
                f"{float(error):.3f}",
                f"{visited:,}",
            ])
    lines += table(["Quantity", "Residue bits", "Error bound (LSB)", "Sub-boxes"], detail_rows)
    lines += [
        "",
        "Every method needs the same width for the upper bounds here, because the",
        "leading monomial grows with both inputs and peaks at B = 4095 and w = 64.",
        "The lower bounds of IA and AA are far below 0. The hybrid lower bounds lie",
        "within one LSB of the model's minimum, which is below 0 only because the",
        "residues are taken as independent. The allocated widths equal the widths",
        "that the hybrid upper bounds need, and the exhaustive maxima need the same",
        "widths, so none can be trimmed. p4 reaches",
        f"{number(rows[3]['exhaustive'][1])} of its {2**32:,} codes.",
        "",
        "``python3 model/range_analysis.py --check`` repeats the analysis, exits with",
        "an error when an allocated width is below the hybrid or the exhaustive need,",
        "and compares this file with the generated text.",
        "",
        "Truncation against the exact order",
        "----------------------------------",
        "",
        "Each floor rounds down, so every fixed-point product is at most its exact",
        "value and the datapath order is never above the order from the exact A_k.",
        "The two differ only when Tc lies between the truncated and the exact value of",
        "a comparison, that is when A_k exceeds the target by less than the truncation",
        "loss. These cases are counted over the whole input space by the break points of",
        "both orders in Tc.",
        "",
        f"Of the {space:,} combinations of B, w and Tc, {total:,} give a different",
        f"order ({100 * total / space:.3f}%), in {pairs:,} of the 249,856 pairs of B and w.",
        "",
    ]
    kind_rows = []
    for (fixed, exact), count in sorted(kinds.items()):
        background, window, low, high = examples[(fixed, exact)]
        kind_rows.append([str(fixed), str(exact), f"{count:,}", f"B = {background}, w = {window}, Tc = {low} to {high - 1}"])
    lines += table(["Datapath", "Exact", "Cases", "First case"], kind_rows)
    background, window, low, high, fixed, exact = widest
    m, p2, _, _ = products(background, window)
    lines += [
        "",
        f"At Tc = 0 the exact order is 5 for every B above 0, while the datapath gives",
        f"2, 3 or 4 wherever m, p3 or p4 truncates to 0. These {zero_target:,} cases hold every",
        "drop of more than one order. All other cases lie in a narrow band of targets",
        "just below an exact A_k and lower the order by one.",
        "",
        f"The widest band is at B = {background} and w = {window}, where Tc from {low:,} to {high - 1:,}",
        f"gives {fixed} instead of {exact}. There m is {m} against {background * window / 64:.2f} exact, so the datapath",
        f"takes A_2 as {p2 / 256:.2f} groups per frame against {background**2 * window / 64 / 256:.2f}. In general",
        "the residue r_m removes less than B LSB from p2, a relative shortfall below",
        "1/m, and p3 and p4 lose less than about 2/m and 3/m. The datapath stays as it is",
        "because the specification defines the order by it, bit for bit, and the",
        "model and the testbench follow the same arithmetic.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with doc/range_analysis.rst instead of writing it")
    parser.add_argument("--width", action="append", default=[], metavar="NAME=BITS", help="override an allocated width")
    arguments = parser.parse_args()
    for item in arguments.width:
        name, bits = item.split("=")
        ALLOCATED[name] = int(bits)

    rows = analyse()
    failed = False
    for row in rows:
        if row["allocated"] < max(row["hybrid_bits"], row["exhaustive_bits"]):
            print(f"FAIL {row['name']}: {row['allocated']} bits allocated, "
                  f"hybrid needs {row['hybrid_bits']}, exhaustive needs {row['exhaustive_bits']}")
            failed = True
        else:
            print(f"ok   {row['name']}: {row['allocated']} bits, hybrid {row['hybrid_bits']}, exhaustive {row['exhaustive_bits']}")

    text = document(rows, truncation_summary())
    if arguments.check:
        if not DOCUMENT.exists() or DOCUMENT.read_text() != text:
            print(f"FAIL {DOCUMENT.name} differs from the generated text")
            failed = True
    elif not failed:
        DOCUMENT.write_text(text)
        print(f"wrote {DOCUMENT}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
