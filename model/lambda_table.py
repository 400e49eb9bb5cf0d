# The quotient QP div 6 is a shift and the remainder indexes a table of
# 2^(r/6), as the table-driven exponential of "Table-based exponential and
# hyperbolic functions", section "Preview of hybrid model algorithm", splits
# its argument.

TABLE = tuple(round(16 * 2 ** (remainder / 6)) for remainder in range(6))

MAX_QP = 51


def lambda16(qp):
    if not 0 <= qp <= MAX_QP:
        raise ValueError(f"QP {qp} outside 0..{MAX_QP}")
    return TABLE[qp % 6] << (qp // 6)
