import numpy as np
import pytest

import me_model
from lambda_table import TABLE, lambda16
from me_model import BLOCKS, BitmapCopy, CtuCommand, Partition, penalty, rate, se_bits

ALL_CLEAN = (1 << 18) - 1


def clean_partition(columns=8, picture_columns=40):
    partition = Partition(columns)
    for address in range(picture_columns):
        partition.write_bitmap(address, ALL_CLEAN)
    return partition


def textured_pictures(seed, motion, shape=(192, 384)):
    rng = np.random.default_rng(seed)
    coarse = rng.integers(0, 256, (shape[0] // 8, shape[1] // 8))
    reference = np.kron(coarse, np.ones((8, 8), dtype=np.int64))
    reference = np.clip(reference + rng.integers(-6, 7, shape), 0, 255)
    rows = np.clip(np.arange(shape[0]) + motion[1], 0, shape[0] - 1)
    columns = np.clip(np.arange(shape[1]) + motion[0], 0, shape[1] - 1)
    current = reference[np.ix_(rows, columns)]
    return reference, current


@pytest.mark.parametrize(
    "value, bits",
    [(0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (3, 5), (-3, 5), (4, 7), (-4, 7), (-7, 7),
     (8, 9), (-8, 9), (192, 17), (-192, 17)],
)
def test_se_bits(value, bits):
    assert se_bits(value) == bits


def test_rate_uses_difference_from_mvp():
    assert rate(5, -3, (5, -3), 64) == (64 * 2) >> 4
    assert rate(6, -3, (5, -3), 29) == (29 * (3 + 1)) >> 4


def test_lambda_table():
    assert TABLE == (16, 18, 20, 23, 25, 29)
    assert lambda16(0) == 16
    assert lambda16(5) == 29
    assert lambda16(6) == 32
    assert lambda16(28) == 25 << 4
    assert lambda16(51) == 23 << 8
    with pytest.raises(ValueError):
        lambda16(52)


def test_block_order():
    assert len(BLOCKS) == 85
    assert BLOCKS[0] == (64, 0, 0)
    assert BLOCKS[1:5] == [(32, 0, 0), (32, 32, 0), (32, 0, 32), (32, 32, 32)]
    assert BLOCKS[5 + 4 * 1 + 2] == (16, 32, 16)
    assert BLOCKS[21 + 8 * 7 + 1] == (8, 8, 56)


def test_quarter_rounds_half_up():
    pixels = np.zeros((4, 8), dtype=np.int64)
    pixels[:, :4] = 7
    pixels[0, 0] = 8
    pixels[0, 4] = 7
    assert me_model.quarter(pixels).tolist() == [[7, 0]]
    pixels[0, 5] = 1
    assert me_model.quarter(pixels).tolist() == [[7, 1]]


def test_tiny_sad_by_hand():
    window = np.zeros((128, 256), dtype=np.int64)
    current = np.zeros((64, 64), dtype=np.int64)
    current[9, 10] = 5
    partition = clean_partition()
    command = CtuCommand(column=4, first_in_band=True, qp=0, picture_columns=40,
                         refresh_width=0, penalty_distance=0)
    result = partition.search(window, current, command)

    # quarter pixel (5 + 8) >> 4 = 0, so the coarse cost is the rate alone
    assert not result.coarse_rejected.any()
    assert result.coarse_cost[6, 22] == 2
    assert [(p.dx, p.dy, p.cost) for p in result.predictors] == [(0, 0, 2), (0, -4, 8), (-4, 0, 8)]
    assert [(p.dx, p.dy) for p in result.fine_order] == [(-4, 0), (0, 0), (0, -4)]

    # the pixel lies in 8x8 block 30, 16x16 block 5, 32x32 block 1 and the 64x64
    for index in (0, 1, 5, 30):
        assert (result.blocks[index].cost, result.blocks[index].dx, result.blocks[index].dy) == (7, 0, 0)
    for index in (2, 6, 21, 31, 84):
        assert result.blocks[index].cost == 2
    assert all(block.valid for block in result.blocks)


def test_ties_keep_the_first_candidate():
    window = np.full((128, 256), 9, dtype=np.int64)
    current = np.full((64, 64), 9, dtype=np.int64)
    partition = clean_partition()
    command = CtuCommand(column=4, first_in_band=True, qp=0, lambda16=0, picture_columns=40)
    result = partition.search(window, current, command)

    # equal coarse costs: earliest in coarse order (dy outer, dx inner)
    assert [(p.dx, p.dy) for p in result.predictors] == [(-88, -24), (-84, -24), (-80, -24)]
    # equal fine costs: first predictor, first group, first column
    assert {(block.dx, block.dy) for block in result.blocks} == {(-96, -32)}


def test_fine_order_by_dx_then_cost():
    partition = Partition(8)
    predictors = [me_model.Predictor(4, 0, 30, 10), me_model.Predictor(-8, 4, 40, 2),
                  me_model.Predictor(4, -4, 20, 1)]
    ordered = sorted(predictors, key=lambda p: (p.dx, p.cost, p.order))
    assert [(p.dx, p.dy) for p in ordered] == [(-8, 4), (4, -4), (4, 0)]
    assert partition.candidate_columns == 8


def bitmap_with(column, picture_columns, unclean):
    words = [ALL_CLEAN] * 256
    for address, stripe in unclean:
        words[address] &= ~(1 << stripe)
    return BitmapCopy(words, column, picture_columns)


def test_rejection_at_the_margin_edge():
    # CTU column 4: copy column k reads picture column 9 + k
    bitmap = bitmap_with(4, 40, [(9 + 12, 9)])
    assert bitmap.rejects(BLOCKS[0], 13, 0)
    assert not bitmap.rejects(BLOCKS[0], 12, 0)

    bitmap = bitmap_with(4, 40, [(9 + 3, 9)])
    assert bitmap.rejects(BLOCKS[0], -45, 0)
    assert not bitmap.rejects(BLOCKS[0], -44, 0)

    bitmap = bitmap_with(4, 40, [(9 + 8, 13)])
    assert bitmap.rejects(BLOCKS[0], 0, -3)
    assert not bitmap.rejects(BLOCKS[0], 0, -4)

    # stripe 0 and copy column 0 lie outside the window, inside the margin
    bitmap = bitmap_with(4, 40, [(9 + 2, 0)])
    assert bitmap.rejects(BLOCKS[0], -61, -29)
    assert not bitmap.rejects(BLOCKS[0], -61, -28)
    bitmap = bitmap_with(4, 40, [(9, 5)])
    assert bitmap.rejects(BLOCKS[0], -93, 0)
    assert not bitmap.rejects(BLOCKS[0], -92, 0)

    # an 8x8 block at (56, 56) reaches x 163 + dx and row 99 + dy
    bitmap = bitmap_with(4, 40, [(9 + 12, 13)])
    block = BLOCKS[84]
    assert bitmap.rejects(block, 13, -3)
    assert not bitmap.rejects(block, 12, -3)
    assert not bitmap.rejects(block, 13, -4)


def test_bitmap_columns_clamp_to_the_picture():
    bitmap = bitmap_with(0, 20, [(0, 5)])
    assert bitmap.unclean[:8, 5].all()
    assert not bitmap.unclean[8:, 5].any()

    bitmap = bitmap_with(4, 20, [(19, 7)])
    assert bitmap.unclean[10:, 7].all()
    assert not bitmap.unclean[:10, 7].any()

    with pytest.raises(ValueError):
        BitmapCopy([None] * 256, 0, 20)


def test_penalty_zone_edges():
    command = CtuCommand(column=2, first_in_band=True, qp=20, refresh_column=10,
                         refresh_width=1, penalty_distance=16, penalty_cost=300)
    zone = command.penalty_zone()
    assert zone == (112, 160)
    assert penalty(BLOCKS[0], -48, zone, 300) == 0
    assert penalty(BLOCKS[0], -47, zone, 300) == 300
    assert penalty(BLOCKS[0], 63, zone, 300) == 300
    assert penalty(BLOCKS[0], 64, zone, 300) == 0
    assert penalty(BLOCKS[84], 8, zone, 300) == 0
    assert penalty(BLOCKS[84], 7, zone, 300) == 300


def test_empty_penalty_zone_never_applies():
    command = CtuCommand(column=2, first_in_band=True, qp=20, refresh_column=10,
                         refresh_width=0, penalty_distance=0)
    zone = command.penalty_zone()
    assert all(penalty(BLOCKS[0], dx, zone, 100) == 0 for dx in range(-96, 97))


def test_command_word_fields():
    command = CtuCommand(column=0x2A, first_in_band=True, qp=33, lambda16=0x1ABC,
                         refresh_column=0x12, refresh_width=0x34, penalty_distance=0x56,
                         penalty_cost=0xBEEF, early_termination=True, picture_columns=0xF0)
    word = command.word()
    assert word & 0xFF == 0x2A
    assert (word >> 8) & 1 == 1
    assert (word >> 16) & 0x3F == 33
    assert (word >> 32) & 0x1FFF == 0x1ABC
    assert (word >> 48) & 0xFF == 0x12
    assert (word >> 56) & 0xFF == 0x34
    assert (word >> 64) & 0xFF == 0x56
    assert (word >> 72) & 0xFFFF == 0xBEEF
    assert (word >> 88) & 1 == 1
    assert (word >> 96) & 0xFF == 0xF0
    assert word >> 104 == 0
    assert me_model.bitmap_word(0x1F, 0x3FFFF) == 0x1F | 0x3FFFF << 32


def test_result_beats():
    reference, current = textured_pictures(3, (13, -7))
    partition = clean_partition(picture_columns=24)
    command = CtuCommand(column=2, first_in_band=True, qp=30, picture_columns=24)
    result = partition.search_pictures(reference, current, command, band=1)
    beats = result.beats()
    assert len(beats) == 44
    assert beats[0] == 2 | 30 << 8 | 1 << 16
    assert beats[43] >> 64 == 0
    block = result.blocks[0]
    assert (block.dx, block.dy) == (13, -7)
    assert beats[1] & 0xFFFFFFFF == block.cost
    assert (beats[1] >> 32) & 0xFF == 13
    assert (beats[1] >> 40) & 0xFF == 0xF9
    assert (beats[1] >> 48) & 0xFFFF == 1
    assert (beats[43] >> 48) & 1 == 1
    assert me_model.signed8(0xF9) == -7


def test_all_rejected_reports_no_vector():
    reference, current = textured_pictures(4, (4, 4))
    partition = Partition(8)
    for address in range(24):
        partition.write_bitmap(address, 0)
    command = CtuCommand(column=2, first_in_band=True, qp=30, picture_columns=24)
    result = partition.search_pictures(reference, current, command, band=1)
    assert result.coarse_rejected.all()
    assert result.predictors == []
    assert result.groups == []
    assert result.no_valid_vector
    assert result.beats()[0] >> 17 & 1 == 1
    assert all(beat == 0 for beat in result.beats()[1:])
    assert partition.previous_vector is None


def test_mvp_rule_across_ctus():
    reference, current = textured_pictures(5, (-10, 6))
    partition = clean_partition(picture_columns=24)
    first = partition.search_pictures(
        reference, current, CtuCommand(column=2, first_in_band=True, qp=30, picture_columns=24), 1)
    assert first.mvp == (0, 0)
    vector = (first.blocks[0].dx, first.blocks[0].dy)
    assert vector == (-10, 6)

    second = partition.search_pictures(
        reference, current, CtuCommand(column=3, first_in_band=False, qp=30, picture_columns=24), 1)
    assert second.mvp == vector

    third = partition.search_pictures(
        reference, current, CtuCommand(column=2, first_in_band=True, qp=30, picture_columns=24), 1)
    assert third.mvp == (0, 0)

    partition.reset()
    fourth = partition.search_pictures(
        reference, current, CtuCommand(column=3, first_in_band=False, qp=30, picture_columns=24), 1)
    assert fourth.mvp == (0, 0)


@pytest.mark.parametrize("columns", [6, 8, 12])
def test_early_termination_keeps_the_64x64_result(columns):
    reference, current = textured_pictures(6, (21, -5))
    results = {}
    for enable in (False, True):
        partition = clean_partition(columns, picture_columns=24)
        command = CtuCommand(column=2, first_in_band=True, qp=26, picture_columns=24,
                             early_termination=enable)
        results[enable] = partition.search_pictures(reference, current, command, band=1)
    assert results[True].blocks[0] == results[False].blocks[0]
    assert {group.bands for group in results[False].groups} == {8}
    stopped = [group.bands for group in results[True].groups if group.bands < 8]
    assert stopped and min(stopped) >= 2
    assert len(results[True].groups) == 3 * -(-289 // columns)


def test_early_termination_decision_by_hand():
    # bright row 0 in the current CTU and at window row 32 over the CTU's own
    # columns; lambda 0, so costs are SADs
    window = np.zeros((128, 256), dtype=np.int64)
    current = np.zeros((64, 64), dtype=np.int64)
    current[0, :] = 50
    window[32, 96:160] = 50
    partition = clean_partition()
    command = CtuCommand(column=4, first_in_band=True, qp=0, lambda16=0, picture_columns=40)
    result = partition.search(window, current, command)
    assert [(p.dx, p.dy) for p in result.fine_order] == [(-4, 0), (0, 0), (4, 0)]

    # group 0 (dy -8, dx -12..-5) has no best64 to meet; its best 64x64 is
    # 3200 + 52 x 50 = 5800 at dx -12. Group 1 (dx -4..3) reaches at least
    # 3200 + 60 x 50 after band 1 and stops after band 2. Group 2 holds
    # dy -7, whose bright row falls in band 0 and sums to 5800, not above it.
    # Group 3 (dy -7, dx -5..2) is above 5800 after band 0.
    assert [group.bands for group in result.groups[:4]] == [8, 3, 8, 2]
    assert (result.blocks[0].cost, result.blocks[0].dx, result.blocks[0].dy) == (0, 0, 0)

    result = partition.search(window, current, CtuCommand(
        column=4, first_in_band=True, qp=0, lambda16=0, picture_columns=40,
        early_termination=False))
    assert {group.bands for group in result.groups} == {8}


def test_candidate_column_range():
    with pytest.raises(ValueError):
        Partition(5)
    with pytest.raises(ValueError):
        Partition(13)
    assert me_model.fine_groups(8) == 37
    assert me_model.fine_groups(12) == 25


@pytest.mark.parametrize("columns, two_offset_groups", [(6, 14), (8, 14), (10, 15), (11, 15), (12, 15)])
def test_schedule_without_early_termination(columns, two_offset_groups):
    reference, current = textured_pictures(6, (21, -5))
    partition = clean_partition(columns, picture_columns=24)
    command = CtuCommand(column=2, first_in_band=True, qp=26, picture_columns=24,
                         early_termination=False)
    result = partition.search_pictures(reference, current, command, band=1)
    groups = -(-289 // columns)
    assert len(result.predictors) == 3
    assert sum(group.two_offsets for group in result.groups) == 3 * two_offset_groups
    fine = 3 * ((groups - two_offset_groups) * 256 + two_offset_groups * 260)
    assert result.search_cycles == 2080 + fine
    if columns == 8:
        assert fine == 28584


def test_group_lengths():
    # a two-offset group stopped after band 3 reads 32 rows and one more for the lower offset
    assert me_model.GroupRecord(0, 2, 4, 6, True).cycles == 4 * 32 + 4
    assert me_model.GroupRecord(0, 0, 2, 6, False).cycles == 64
    assert me_model.GroupRecord(0, 48, 8, 1, False).cycles == 256

    # the last group at six columns holds candidate 288 alone, on one offset
    reference, current = textured_pictures(6, (21, -5))
    partition = clean_partition(6, picture_columns=24)
    command = CtuCommand(column=2, first_in_band=True, qp=26, picture_columns=24)
    result = partition.search_pictures(reference, current, command, band=1)
    last = result.groups[48]
    assert (last.group, last.candidates, last.two_offsets) == (48, 1, False)
    assert result.search_cycles == 2080 + sum(group.cycles for group in result.groups)


def test_revision_values():
    assert me_model.revision(0) == 0x0001_0300
    assert me_model.METAL_REVISIONS == (0,)
    for metal_revision in (1, 2):
        with pytest.raises(ValueError):
            me_model.revision(metal_revision)
        with pytest.raises(ValueError):
            Partition(6, metal_revision=metal_revision)


def test_revision_fields():
    value = me_model.revision(0)
    assert (value >> 24, value >> 16 & 0xFF, value >> 8 & 0xFF, value & 0xFF) == (0, 1, 3, 0)


def test_command_word_last_in_band():
    plain = CtuCommand(column=7, first_in_band=True, qp=30)
    flagged = CtuCommand(column=7, first_in_band=True, qp=30, last_in_band=True)
    assert flagged.word() ^ plain.word() == 1 << 9
    assert (plain.word() >> 8) & 3 == 1


def test_header_last_in_band_at_metal_revision_zero():
    reference, current = textured_pictures(3, (13, -7))
    beats = {}
    for flag in (False, True):
        partition = Partition(8, metal_revision=0)
        for address in range(24):
            partition.write_bitmap(address, ALL_CLEAN)
        command = CtuCommand(column=2, first_in_band=True, qp=30, picture_columns=24,
                             last_in_band=flag)
        beats[flag] = partition.search_pictures(reference, current, command, band=1).beats()
    assert beats[False][0] == 2 | 30 << 8 | 1 << 16
    assert beats[True][0] == beats[False][0] | 1 << 18
    assert beats[True][1:] == beats[False][1:]


def test_last_in_band_follows_the_command_not_the_width():
    # 24 columns make column 5 the last CTU by width; the flags say column 2 and not column 5
    reference, current = textured_pictures(7, (-6, 3))
    partition = clean_partition(picture_columns=24)
    flags = []
    for column, first, last in ((1, True, False), (2, False, True), (4, True, False), (5, False, False)):
        command = CtuCommand(column=column, first_in_band=first, qp=30, picture_columns=24,
                             last_in_band=last)
        flags.append(partition.search_pictures(reference, current, command, band=1).beats()[0] >> 18 & 1)
    assert flags == [0, 1, 0, 0]


def test_default_partition_reports_the_flag():
    reference, current = textured_pictures(4, (-3, 5))
    partition = clean_partition(picture_columns=24)
    assert partition.metal_revision == 0
    command = CtuCommand(column=3, first_in_band=False, qp=30, picture_columns=24, last_in_band=True)
    result = partition.search_pictures(reference, current, command, band=1)
    assert result.metal_revision == 0
    assert result.last_in_band
    assert result.beats()[0] >> 18 & 1 == 1


def test_first_and_last_at_once():
    reference, current = textured_pictures(8, (2, 2))
    partition = clean_partition(picture_columns=24)
    command = CtuCommand(column=0, first_in_band=True, qp=30, picture_columns=24, last_in_band=True)
    header = partition.search_pictures(reference, current, command, band=1).beats()[0]
    assert header >> 16 & 7 == 0b101
