"""Checks of the reference model and of the case generator."""

import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import moco_model as mm  # noqa: E402


def texture_scene(seed=21):
    return gen_cases.Scene(seed, neurons=0, texture=1500, neuropil=0)


def frame_stream(image, rows=mm.ROWS):
    stimulus = gen_cases.Stimulus()
    stimulus.frame(image, rows=rows)
    return stimulus.words


def check_constant_shift(shift_y, shift_x):
    """A constant shift must come back within 1/8 binned pixel on nearly every patch."""
    scene = texture_scene()
    result = mm.register_frame(scene.image(shift_y, shift_x), mm.ROWS - 1, mm.Settings(), scene.template())
    error = np.concatenate([(result.measured_dy - 4 * shift_y).ravel(), (result.measured_dx - 4 * shift_x).ravel()])
    assert result.valid.all()
    assert np.median(result.measured_dy) == 4 * shift_y
    assert np.median(result.measured_dx) == 4 * shift_x
    assert np.mean(np.abs(error) <= 1) >= 0.95
    assert np.abs(error).max() <= 3


# Binning and scores

def test_binning_rounds_half_up():
    raw = np.zeros((mm.ROWS, mm.ROWS), dtype=np.uint8)
    raw[0:2, 0:2] = [[1, 1], [2, 2]]
    raw[0:2, 2:4] = [[1, 1], [1, 2]]
    raw[0:2, 4:6] = [[255, 255], [255, 254]]
    assert list(mm.bin_frame(raw)[0, :3]) == [2, 1, 255]
    raw[100, 10:12] = 7
    assert mm.bin_frame(raw, last_row=100)[60, 5] == 7
    assert mm.bin_frame(raw, last_row=101)[50, 5] == (7 + 7 + 2) >> 2
    assert mm.bin_frame(raw, last_row=101)[60, 5] == 0


def test_scores_match_direct_sum():
    rng = gen_cases.Random(3)
    binned = (rng.uniform(0, 256, (mm.BINNED, mm.BINNED))).astype(np.int64)
    template = (rng.uniform(0, 256, (mm.BINNED, mm.BINNED))).astype(np.int64)
    for band, column in [(0, 6), (6, 0), (3, 2)]:
        block = binned[16 * band:16 * band + 32, 16 * column:16 * column + 32]
        mean = (int(block.sum()) + 512) >> 10
        scores = mm.patch_scores(binned, template, band, column)
        for dy in (-6, -1, 0, 4, 6):
            for dx in (-6, 0, 3, 6):
                total = 0
                for y in range(32):
                    for x in range(32):
                        v = min(max(16 * band + y - dy, 0), 127)
                        u = min(max(16 * column + x - dx, 0), 127)
                        total += (int(block[y, x]) - mean) * int(template[v, u])
                assert scores[dy + 6, dx + 6] == total


# Registration

@pytest.mark.parametrize("shift", [(2.0, -3.0), (1.5, 0.75), (-0.5, 2.25)])
def test_constant_shift_recovered(shift):
    check_constant_shift(*shift)


def test_flipped_shift_sign_is_caught(monkeypatch):
    original = mm.patch_scores
    monkeypatch.setattr(mm, "patch_scores", lambda *args: original(*args)[::-1, ::-1])
    with pytest.raises(AssertionError):
        check_constant_shift(2.0, -3.0)


def test_correction_aligns_frame_with_scene():
    scene = texture_scene(22)
    reference = scene.image()
    stimulus = gen_cases.Stimulus()
    stimulus.template(scene.template())
    stimulus.frame(scene.image(2.0, -3.0))
    frame = mm.run(stimulus.words + [(mm.OP_END, 0)])[0].frames[0]
    inner = (slice(24, 232), slice(24, 232))
    corrected = np.abs(frame.image[inner].astype(int) - reference[inner]).mean()
    uncorrected = np.abs(scene.image(2.0, -3.0)[inner].astype(int) - reference[inner]).mean()
    assert corrected < 0.2 * uncorrected


def test_flat_patch_gives_zero_and_invalid():
    flat = np.full((mm.ROWS, mm.ROWS), 255, dtype=np.uint8)
    template = texture_scene().template()
    scores = mm.patch_scores(mm.bin_frame(flat), template, 0, 0)
    assert not scores.any()
    valid, dy8, dx8, best = mm.measure_patch(scores, 0)
    assert (valid, dy8, dx8, best) == (False, 0, 0, 0)
    assert mm.measure_patch(scores, -1)[:3] == (True, 0, 0)


def test_tie_rule():
    scores = np.zeros((13, 13), dtype=np.int64)
    scores[0, 0] = scores[8, 7] = scores[7, 8] = 50
    assert mm.best_shift(scores) == (1, 2, 50)
    scores[6, 6] = 50
    assert mm.best_shift(scores) == (0, 0, 50)
    scores[3, 3] = 51
    assert mm.best_shift(scores) == (-3, -3, 51)


@pytest.mark.parametrize("c0, c1, c2, fraction", [
    (10, 20, 16, 2),
    (16, 20, 10, -2),
    (0, 4, 2, 1),
    (0, 11, 6, 2),
    (6, 11, 0, -2),
    (20, 20, 20, 0),
    (5, 5, 5, 0),
    (0, 10, 10, 4),
    (10, 10, 0, -4),
    (0, 10, 0, 0),
    (30, 10, 20, 0),
])
def test_refinement_by_hand(c0, c1, c2, fraction):
    assert mm.refine(c0, c1, c2) == fraction


def test_no_refinement_at_search_border():
    scores = np.zeros((13, 13), dtype=np.int64)
    scores[6, 12] = 100
    scores[6, 11] = 90
    scores[12, 6] = 50
    valid, dy8, dx8, best = mm.measure_patch(scores, 0)
    assert (dy8, dx8, best) == (0, 48, 100)


# Shift field

def test_field_limits_hold():
    rng = gen_cases.Random(7)
    for _ in range(300):
        settings = mm.Settings(mm.config_word(smooth_en=int(rng.uniform() < 0.5),
                                              max_shift=int(rng.uniform(0, 64))))
        above = None
        bands = []
        for _ in range(mm.BANDS):
            values = [int(v) for v in rng.uniform(-52, 53, mm.COLUMNS)]
            valid = [bool(v) for v in rng.uniform(size=mm.COLUMNS) < 0.7]
            above = mm.field_band(values, valid, above, settings)
            bands.append(above)
        field = np.array(bands)
        assert np.abs(field).max() <= settings.clamp
        assert np.abs(np.diff(field, axis=0)).max() <= 16
        assert np.abs(np.diff(field, axis=1)).max() <= 16


def test_fill_rules():
    settings = mm.Settings(mm.config_word(smooth_en=0))
    values = [10, 99, 20, 99, 99, 30, 99]
    valid = [True, False, True, False, False, True, False]
    assert mm.field_band(values, valid, None, settings) == [10, 15, 20, 20, 30, 30, 30]
    nothing = [False] * 7
    assert mm.field_band(values, nothing, None, settings) == [0] * 7
    assert mm.field_band(values, nothing, [5, 6, 7, 8, 9, 10, 11], settings) == [5, 6, 7, 8, 9, 10, 11]


def test_smoothing_and_clamp():
    settings = mm.Settings(mm.config_word(smooth_en=1, max_shift=20))
    values = [40, 0, 0, 0, 0, 0, -8]
    assert mm.field_band(values, [True] * 7, None, settings) == [15, 5, 0, 0, 0, -2, -6]


def test_interpolation_at_patch_centres():
    values = np.arange(49).reshape(7, 7) - 24
    field = mm.interpolate(values)
    for k in range(7):
        for j in range(7):
            assert field[32 * k + 32, 32 * j + 32] == 4 * values[k, j]
    assert field[0, 0] == 4 * values[0, 0]
    assert field[255, 255] == 4 * values[6, 6]


# Warp and stream

def test_zero_field_output_equals_input():
    image = gen_cases.Scene(3).image(1.0, 2.0, gen_cases.Random(1))
    zero = np.zeros((mm.ROWS, mm.ROWS), dtype=np.int64)
    assert np.array_equal(mm.warp(image, mm.ROWS - 1, zero, zero), image)

    section = mm.run(frame_stream(image) + [(mm.OP_END, 0)])[0]
    frame = section.frames[0]
    assert np.array_equal(frame.image, image)
    assert len(frame.records) == 98
    assert all(word & 0x407F == 0 for _, word in frame.records)


def test_warp_direction():
    image = gen_cases.Scene(3).image()
    one = np.full((mm.ROWS, mm.ROWS), 16, dtype=np.int64)
    zero = np.zeros_like(one)
    assert np.array_equal(mm.warp(image, mm.ROWS - 1, one, zero)[:, :255], image[:, 1:])
    assert np.array_equal(mm.warp(image, mm.ROWS - 1, zero, one)[:255], image[1:])


def test_short_frame_repeats_last_row():
    image = gen_cases.Scene(4).image()
    stream = frame_stream(image, rows=100) + frame_stream(image) + [(mm.OP_END, 0)]
    frames = mm.run(stream)[0].frames
    assert [f.last_row for f in frames] == [99, 255]
    expected = image[np.minimum(np.arange(mm.ROWS), 99)]
    assert np.array_equal(frames[0].image, expected)
    assert frames[0].flags[:3] == [(False, False), (False, False), (True, False)]
    assert frames[1].flags == [(False, False)] * 7
    assert frames[1].number == 1


def test_rows_beyond_frame_and_misplaced_eol():
    image = gen_cases.Scene(4).image()
    stimulus = gen_cases.Stimulus()
    stimulus.frame(image, extra_beats=70, eol_set=[(70, 5)])
    stimulus.frame(image)
    frames = mm.run(stimulus.words + [(mm.OP_END, 0)])[0].frames
    assert len(frames) == 2
    assert [f.flags[0] for f in frames] == [(False, False), (True, False)]
    assert frames[0].flags[1] == (True, False)


def test_packets_and_settings():
    scene = texture_scene()
    stimulus = gen_cases.Stimulus()
    stimulus.template(scene.template(), payload_beats=10)
    stimulus.beat(mm.PKT | mm.EOL, 0)
    stimulus.frame(scene.image(), rows=1)
    stimulus.config(mm.config_word(record_en=0))
    stimulus.header(mm.TYPE_CONFIG, 1, reserved=1)
    stimulus.beat(mm.PKT | mm.EOL, mm.config_word())
    stimulus.template(scene.template())
    stimulus.frame(scene.image(2.0, 0.0))
    frames = mm.run(stimulus.words + [(mm.OP_END, 0)])[0].frames
    assert frames[0].template is None
    assert frames[0].flags[0] == (True, True)
    assert frames[1].template is not None
    assert not frames[1].settings.record_en
    assert frames[1].records == []
    assert frames[1].flags[0] == (False, True)


def test_reset_keeps_only_ready_bands():
    image = gen_cases.Scene(5).image()
    stimulus = gen_cases.Stimulus()
    stimulus.frame(image, rows=100)
    stimulus.reset()
    stimulus.beat(0, 0)
    stimulus.frame(image)
    sections = mm.run(stimulus.words + [(mm.OP_END, 0)])
    first = sections[0].frames[0]
    assert len(first.records) == 28
    assert len(first.out_words) == 65 * mm.BEATS
    assert sections[1].frames[0].number == 0
    assert len(sections[1].frames[0].out_words) == mm.ROWS * mm.BEATS


def test_unspecified_input_rejected():
    with pytest.raises(mm.UnspecifiedInput):
        mm.run([(mm.SOF, 0), (mm.PKT, 0)])
    with pytest.raises(mm.UnspecifiedInput):
        mm.run([(mm.SOF, 0), (0, 0), (mm.OP_END, 0)])


# Generator

def test_error_spacing_check():
    image = gen_cases.Scene(5).image()
    for rows, fails in ((64, True), (72, False)):
        stimulus = gen_cases.Stimulus()
        stimulus.frame(image, rows=rows)
        stimulus.config(mm.CONFIG_RESET)
        model = mm.Moco()
        model.run(stimulus.words + [(mm.OP_END, 0)])
        if fails:
            with pytest.raises(ValueError):
                gen_cases.check_error_spacing("probe", model)
        else:
            gen_cases.check_error_spacing("probe", model)


def test_generator_check_fails_on_edited_case(tmp_path):
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--folder", str(tmp_path)]
    subprocess.run(command + ["notemplate"], check=True, capture_output=True)
    assert subprocess.run(command + ["--check", "notemplate"], capture_output=True).returncode == 0

    path = tmp_path / "notemplate" / "exp_out.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[5] = "0000000000\n"
    path.write_text("".join(lines))
    assert subprocess.run(command + ["--check", "notemplate"], capture_output=True).returncode == 1


def test_committed_cases_match_generator():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
