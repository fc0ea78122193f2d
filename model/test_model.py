#!/usr/bin/env python3
# ============================================================================
# test_model.py                       Hand-computed checks of the model
# ============================================================================

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aqm_model as model


# ----------------------------------------------------------------------------
# Hadamard and SATD
# ----------------------------------------------------------------------------

def test_hadamard_of_constant_block():
    transform = model.hadamard(np.full((8, 8), 5))
    assert transform[0, 0] == 320
    assert np.count_nonzero(transform) == 1
    assert model.satd(np.full((8, 8), 5)) == 80
    assert model.satd(np.full((8, 8), -5)) == 80


def test_hadamard_of_single_pixel():
    residual = np.zeros((8, 8), dtype=np.int64)
    residual[7, 7] = 3
    assert np.all(np.abs(model.hadamard(residual)) == 3)
    assert model.satd(residual) == 48


def test_hadamard_matrix_signs():
    assert list(model.H8[5]) == [1, -1, 1, -1, -1, 1, -1, 1]
    assert list(model.H8[7]) == [1, -1, -1, 1, -1, 1, 1, -1]


# ----------------------------------------------------------------------------
# Log2
# ----------------------------------------------------------------------------

def test_log2():
    assert model.log2_u5_11(0) == 0
    assert model.log2_u5_11(1) == 0
    assert model.log2_u5_11(2) == 2048
    assert model.log2_u5_11(3) == 3072
    assert model.log2_u5_11(2 ** 22 + 1) == 45056
    assert model.log2_u5_11(2 ** 23 - 1) == 47103


# ----------------------------------------------------------------------------
# Mean and offsets
# ----------------------------------------------------------------------------

def test_mean_rounds_half_up():
    assert model.frame_mean(1, 2 ** 23) == 1
    assert model.frame_mean(1, 2 ** 23 - 1) == 0
    assert model.frame_mean(3, 2 ** 23) == 2
    assert model.frame_mean(5, 2 ** 23) == 3


def test_mean_saturates():
    assert model.frame_mean(70000, 0xFFFFFF) == 65535
    assert model.frame_mean(65535, 0xFFFFFF) == 65535
    assert model.frame_mean(30000, 0xFFFFFF) == 30000
    assert model.frame_mean(400000, 0) == 0


def test_offset_rounds_half_away_from_zero():
    assert model.qp_offset(1024, 0, 64) == 1
    assert model.qp_offset(0, 1024, 64) == -1
    assert model.qp_offset(1023, 0, 64) == 0
    assert model.qp_offset(0, 1023, 64) == 0
    assert model.qp_offset(3072, 0, 64) == 2
    assert model.qp_offset(0, 3072, 64) == -2
    assert model.qp_offset(512, 0, 128) == 1


def test_offset_clips_at_12():
    assert model.qp_offset(12 * 2048 + 1023, 0, 64) == 12
    assert model.qp_offset(12 * 2048 + 1024, 0, 64) == 12
    assert model.qp_offset(11 * 2048 + 1024, 0, 64) == 12
    assert model.qp_offset(0, 12 * 2048 + 1024, 64) == -12
    assert model.qp_offset(47103, 0, 255) == 12
    assert model.qp_offset(0, 65535, 255) == -12
    assert model.qp_offset(47103, 0, 0) == 0


def test_offset_clip_values():
    above = 16 * 2048
    assert model.qp_offset(above, 0, 64, 0) == 0
    assert model.qp_offset(0, above, 64, 0) == 0
    assert model.qp_offset(2048, 0, 64, 1) == 1
    assert model.qp_offset(2 * 2048, 0, 64, 1) == 1
    assert model.qp_offset(0, 2 * 2048, 64, 1) == -1
    assert model.qp_offset(11 * 2048, 0, 64, 11) == 11
    assert model.qp_offset(0, 12 * 2048, 64, 11) == -11
    assert model.qp_offset(13 * 2048, 0, 64, 12) == 12
    assert model.qp_offset(13 * 2048, 0, 64) == 12
    assert model.qp_offset(13 * 2048, 0, 64, 15) == 13
    assert model.qp_offset(0, 15 * 2048, 64, 15) == -15
    assert model.qp_offset(above, 0, 64, 15) == 15
    assert model.qp_offset(47103, 0, 255, 15) == 15
    assert model.qp_offset(0, 65535, 255, 15) == -15


def test_scaled_offset_is_not_clipped():
    assert model.scaled_offset(47103, 0, 255) == 92
    assert model.scaled_offset(0, 65535, 255) == -127
    assert model.clip_offset(-127, 15) == -15


def test_offset_packing():
    beats = model.offset_beats([1, -1, 12, -12, 3])
    assert beats == [(0xF40CFF01, False), (0x00000003, True)]


# ----------------------------------------------------------------------------
# DC prediction
# ----------------------------------------------------------------------------

TOP = [10, 11, 12, 13, 50, 51, 52, 54]
LEFT = [100, 101, 102, 103, 200, 201, 202, 204]


def test_dc_with_top_and_left():
    assert model.dc_quadrants(TOP, LEFT) == [[57, 52], [202, 127]]


def test_dc_with_left_only():
    assert model.dc_quadrants(None, LEFT) == [[102, 102], [202, 202]]


def test_dc_with_top_only():
    assert model.dc_quadrants(TOP, None) == [[12, 52], [12, 52]]


def test_dc_without_neighbours():
    assert model.dc_quadrants(None, None) == [[512, 512], [512, 512]]


def test_dc_prediction_layout():
    prediction = model.predict_dc(TOP, LEFT)
    assert prediction[3, 3] == 57 and prediction[3, 4] == 52
    assert prediction[4, 3] == 202 and prediction[4, 4] == 127


def test_modes_evaluated():
    assert set(model.predictions(None, None, None)) == {"dc"}
    assert set(model.predictions(None, LEFT, None)) == {"dc", "horizontal"}
    assert set(model.predictions(TOP, None, None)) == {"dc", "vertical"}
    assert set(model.predictions(TOP, LEFT, 9)) == {"dc", "horizontal",
                                                    "vertical", "plane"}


# ----------------------------------------------------------------------------
# Plane prediction
# ----------------------------------------------------------------------------

def ramp(x, y):
    return 200 + 4 * x + 8 * y


def test_plane_of_ramp():
    top = [ramp(j, -1) for j in range(8)]
    left = [ramp(-1, j) for j in range(8)]
    corner = ramp(-1, -1)
    assert model.plane_parameters(top, left, corner) == (7552, 128, 255)
    prediction = model.predict_plane(top, left, corner)
    expected = [[ramp(x, y) for x in range(8)] for y in range(8)]
    assert prediction.tolist() == expected


def test_plane_clips_high():
    top = [0, 0, 0, 0, 1023, 1023, 1023, 1023]
    left = [0] * 8
    assert model.plane_parameters(top, left, 0) == (16368, 5435, 0)
    prediction = model.predict_plane(top, left, 0)
    assert prediction[0].tolist() == [2, 172, 342, 512, 681, 851, 1021, 1023]


def test_plane_clips_low():
    top = [1023, 1023, 1023, 1023, 0, 0, 0, 0]
    left = [1023] * 8
    assert model.plane_parameters(top, left, 1023) == (16368, -5435, 0)
    prediction = model.predict_plane(top, left, 1023)
    assert prediction[5].tolist() == [1021, 851, 681, 512, 342, 172, 2, 0]


# ----------------------------------------------------------------------------
# Edge energy, block cost and records
# ----------------------------------------------------------------------------

def test_edge_energy_of_column_ramp():
    block = np.tile(np.arange(8), (8, 1))
    assert model.edge_energy(block) == 56 + 0 + 49 + 49


def test_temporal_flag_is_strict():
    source = np.full((32, 32), 100)
    previous = source.copy()
    previous[0, :16] = 512
    result = model.block_result(source, previous, 0, 0, 0)
    assert result["intra"] == 6592 and result["sad"] == 6592
    assert not result["temporal"] and result["cost"] == 6592
    previous[0, 15] = 100
    result = model.block_result(source, previous, 0, 0, 0)
    assert result["sad"] == 6180 and result["temporal"] and result["cost"] == 6180


def test_weighted_edge_energy():
    source = np.tile(100 + np.arange(32) % 8, (32, 1))
    result = model.block_result(source, source, 0, 0, 0x40)
    assert result["edge"] == 16 * 154
    assert result["cost"] == 616


def test_record_packing():
    result = {"log": 0x1234, "bx": 5, "by": 3, "temporal": True, "cost": 0x7FFFFF}
    assert model.record_word(result, True, 513) == 0x00FFFFFFC1851234


# ----------------------------------------------------------------------------
# Stream order
# ----------------------------------------------------------------------------

def test_beat_positions():
    assert model.beat_position(0) == (0, 0)
    assert model.beat_position(1) == (4, 0)
    assert model.beat_position(2) == (0, 1)
    assert model.beat_position(17) == (12, 0)
    assert model.beat_position(64) == (0, 8)
    assert model.beat_position(255) == (28, 31)


def test_settings_word_holds_clip():
    settings = model.Settings(6, 4, 0x00, 0x0AAAAB, 0xFF, 11)
    assert settings.word() == 0x0BFF0AAAAB000406
    copy = model.Settings.from_word(settings.word())
    assert copy.as_dict() == settings.as_dict()
    assert model.Settings(2, 1).clip == 12
    assert model.Settings.from_word(0x00400AAAAB400406).clip == 0


def test_frame_takes_its_clip():
    source = np.zeros((32, 64), dtype=np.int64)
    source[:, 32:] = np.tile([0, 1023], (32, 16))
    outputs = {}
    for clip in (0, 1, 12, 15):
        settings = model.Settings(2, 1, 0x40, None, 0xFF, clip)
        outputs[clip] = model.run_frame(source, source, settings, 0)
    assert [result["log"] for result in outputs[12]["blocks"]] == [0, 39325]
    assert outputs[12]["mean"] == 19663
    assert [result["scaled"] for result in outputs[12]["blocks"]] == [-38, 38]
    assert outputs[0]["offsets"] == [(0x0000, True)]
    assert outputs[1]["offsets"] == [(0x01FF, True)]
    assert outputs[12]["offsets"] == [(0x0CF4, True)]
    assert outputs[15]["offsets"] == [(0x0FF1, True)]


def test_beats_round_trip():
    rng = np.random.RandomState(1)
    settings = model.Settings(2, 1)
    source = rng.randint(0, 1024, (32, 64))
    previous = rng.randint(0, 1024, (32, 64))
    beats = model.frame_beats(source, previous, settings)
    assert len(beats) == 512
    assert [n for n, beat in enumerate(beats) if beat[1]] == [255, 511]
    assert [n for n, beat in enumerate(beats) if beat[2]] == [0]
    assert beats[0][0] & 0x3FF == source[0, 0]
    assert (beats[0][0] >> 70) & 0x3FF == previous[0, 3]
    frames = model.frames_from_beats([beat[0] for beat in beats], [settings])
    assert np.array_equal(frames[0][0], source)
    assert np.array_equal(frames[0][1], previous)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
