"""Vector generator"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import gen_cases as g  # noqa: E402
import row_updater_model as m  # noqa: E402


@pytest.mark.parametrize("smaller", ["moment", "gradient"])
def test_sticky_rows_depend_on_the_sticky_bit(smaller):
    case = g.Case("sticky", 1, "unit test")
    for trailing in range(21):
        index = case.sticky_config(trailing, smaller)
        config = case.configs[index]
        _, _, moments, gradients = case.shaped("sticky", 0, index)
        for moment, gradient in zip(moments, gradients):
            a = m.mul(config.beta1, m.widen(moment))
            b = m.mul(config.beta1_c, m.widen(gradient))
            smaller_operand = a if smaller == "moment" else b

            # the lowest one of the smaller operand is the one the sticky bit stands for
            assert smaller_operand & ((1 << trailing) - 1) == 0
            assert smaller_operand >> trailing & 1
            larger = b if smaller == "moment" else a
            assert m.exponent_field(larger) - m.exponent_field(smaller_operand) == trailing + 4

            exact = m.bf16(m.add(a, b))
            lost = m.bf16(m.add(larger, smaller_operand & ~(1 << trailing)))
            assert exact != lost
