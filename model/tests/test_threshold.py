import random
import subprocess
import sys
from fractions import Fraction
from math import factorial
from pathlib import Path

import pytest

from model.threshold import (
    exact_limits,
    exact_order,
    fixed_limits,
    mismatches,
    order,
    order_from_limits,
    products,
)

SCRIPT = Path(__file__).resolve().parents[1] / "range_analysis.py"


def rational_order(background, window, target):
    mu = Fraction(background * window, 2**14)
    for k in (2, 3, 4):
        if background * mu ** (k - 1) / factorial(k - 1) <= Fraction(target, 256):
            return k
    return 5


def test_products_match_specification_table():
    assert products(4095, 64) == (4095, 16769025, 268238895, 4290774511)
    assert products(100, 16) == (25, 2500, 244, 23)
    assert products(3, 21) == (0, 0, 0, 0)


def test_exact_order_is_rational_order():
    generator = random.Random(7)
    for _ in range(4000):
        background = generator.randrange(4096)
        window = generator.randrange(4, 65)
        for target in (generator.randrange(65536), *exact_limits(background, window)):
            target = min(target, 65535)
            assert exact_order(background, window, target) == rational_order(background, window, target)
            for neighbour in (target - 1, target + 1):
                if 0 <= neighbour <= 65535:
                    assert exact_order(background, window, neighbour) == rational_order(background, window, neighbour)


def test_dense_sample_against_exact():
    # every B and w, with Tc on each break point of either order and beside it
    differ = 0
    for background in range(0, 4096, 3):
        for window in range(4, 65):
            fixed = fixed_limits(background, window)
            exact = exact_limits(background, window)
            targets = {0, 1, 0x100, 0xFFFF}
            for limit in fixed + exact:
                targets |= {limit - 1, limit, limit + 1}
            for target in targets:
                if not 0 <= target <= 0xFFFF:
                    continue
                datapath = order(background, window, target)
                reference = exact_order(background, window, target)
                assert datapath == order_from_limits(fixed, target)
                assert datapath <= reference
                if datapath != reference:
                    differ += 1
                    # the datapath passed comparison k although the exact A_k is above the target
                    k = datapath
                    assert fixed[k - 2] <= target < exact[k - 2]
    assert differ > 0


@pytest.mark.parametrize("background, window", [(1023, 4), (2, 17), (9, 54), (7, 64), (1, 4), (250, 33)])
def test_mismatch_count_brute_force(background, window):
    found = 0
    for target in range(0, 65536):
        found += order(background, window, target) != exact_order(background, window, target)
    assert found == sum(high - low for low, high, _, _ in mismatches(background, window))


def test_range_analysis_check():
    result = subprocess.run([sys.executable, str(SCRIPT), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_range_analysis_check_fails_on_short_width():
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--width", "p3=27"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL p3" in result.stdout
