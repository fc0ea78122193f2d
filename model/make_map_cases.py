#!/usr/bin/env python3
# ============================================================================
# make_map_cases.py                   Generates the map interlock test cases
# ============================================================================

import argparse
import json
import os
import shutil
import sys

import numpy as np

import aqm_model as model
import make_cases

GENERATOR = "model/make_map_cases.py"
DEFAULT_OUTPUT = make_cases.DEFAULT_OUTPUT

DIGITS = dict(make_cases.DIGITS, patterns=21, rule=8)

# ----------------------------------------------------------------------------
# Partial map words
# ----------------------------------------------------------------------------

PARTIAL_SEED = 10010
PARTIAL_PLAN = [
    ((1, 1), "natural"),
    ((3, 2), "natural"),
    ((25, 2), "mixed"),
    ((17, 1), "natural"),
    ((13, 3), "random row"),
    ((1, 1), "flat"),
]

# Frames whose offsets the bench holds while the next frame streams
PARTIAL_HELD = (1, 3)

# The offset FIFO and the output entries store nine beats (specification
# section 11.2), so a held frame of at most nine beats has all its reads done
STORED_OFFSET_BEATS = 9
WORD_BLOCKS = 16


def case_partial():
    case = make_cases.Case(
        "partial", "Frames of 1 to 50 blocks, none a multiple of 16, sent back "
        "to back so that each ends on a partial map word.", PARTIAL_SEED)
    rng = np.random.RandomState(PARTIAL_SEED)
    for (width, height), content in PARTIAL_PLAN:
        settings = model.Settings(width, height, 0x40,
                                  model.default_reciprocal(width * height), 0x80)
        rows, columns = 32 * height, 32 * width
        if content == "natural":
            source, previous = make_cases.natural_frame(rng, rows, columns, (3, -2))
        elif content == "flat":
            source, previous = make_cases.flat_frame(rng, rows, columns)
        elif content == "random row":
            source, previous = make_cases.natural_frame(rng, rows, columns, (1, 2))
            random_source, _ = make_cases.uniform_frame(rng, rows, columns)
            source[32:64] = random_source[32:64]
            content = "natural, random source in block row 1"
        else:
            source, previous = make_cases.natural_frame(rng, rows, columns, (-2, 1))
            flat_source, flat_previous = make_cases.flat_frame(rng, rows, columns)
            source[:, :160], previous[:, :160] = flat_source[:, :160], flat_previous[:, :160]
            content = "natural, flat in block columns 0 to 4"
        case.add_frame(source, previous, settings, content)
    return case


def check_partial(case, outputs):
    sizes = [settings.blocks for _, _, settings, _ in case.frames]
    assert all(count % WORD_BLOCKS for count in sizes), sizes
    for held in PARTIAL_HELD:
        assert (sizes[held] + 3) // 4 <= STORED_OFFSET_BEATS, "held frame must fit the offset FIFO"
        assert sizes[held + 1] > 2 * WORD_BLOCKS, "next frame must pass the held frame's last word"
    for output in outputs:
        offsets = [result["offset"] for result in output["blocks"]]
        if len(offsets) > 1:
            assert min(offsets) < max(offsets), "frame offsets lack a spread"


# ----------------------------------------------------------------------------
# Full frame from block patterns
# ----------------------------------------------------------------------------

PATTERN_SEED = 11011
PATTERN_COUNT = 17
PATTERN_STEP = 5
PATTERN_BASE_LOG = 12 * 2048
PATTERN_LOG_STEP = 768

# width, height, first pattern, strength, clip
FULL_PLAN = [
    (120, 68, 0, 0xFF, 12),
    (13, 4, 8, 0xC0, 15),
]


def pattern_of(block, start, step, count):
    """Pattern of a frame's block, counted in raster order."""
    return (step * block + start) % count


def pattern_words(patterns):
    """Beats of the patterns, 256 each, as a frame of one block row."""
    source, previous = patterns
    count = source.shape[1] // model.BLOCK
    beats = model.frame_beats(source, previous, model.Settings(count, 1))
    return [data for data, _, _ in beats]


def patterns_from_words(words, count):
    """Source and previous pixels of the patterns, side by side."""
    [(source, previous)] = model.frames_from_beats(words, [model.Settings(count, 1)])
    return source, previous


def tile_frame(patterns, settings, rule):
    """Frame whose block i takes the pattern that the rule picks for it."""
    start, step, count = rule
    pattern_source, pattern_previous = patterns
    shape = (model.BLOCK * settings.height, model.BLOCK * settings.width)
    source = np.zeros(shape, dtype=np.int64)
    previous = np.zeros(shape, dtype=np.int64)
    for block in range(settings.blocks):
        by, bx = divmod(block, settings.width)
        pattern = pattern_of(block, start, step, count)
        rows = slice(model.BLOCK * by, model.BLOCK * (by + 1))
        columns = slice(model.BLOCK * bx, model.BLOCK * (bx + 1))
        cut = slice(model.BLOCK * pattern, model.BLOCK * (pattern + 1))
        source[rows, columns] = pattern_source[:, cut]
        previous[rows, columns] = pattern_previous[:, cut]
    return source, previous


def rule_word(rule):
    start, step, count = rule
    return start | step << 8 | count << 16


def rule_from_word(word):
    return word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF


def pattern_logs():
    return [PATTERN_BASE_LOG + (pattern - PATTERN_COUNT // 2) * PATTERN_LOG_STEP
            for pattern in range(PATTERN_COUNT)]


def make_patterns():
    """Uniform random sources, each with its previous frame off by a set SAD."""
    rng = np.random.RandomState(PATTERN_SEED)
    sads = [make_cases.cost_for_log(log) for log in pattern_logs()]
    return make_cases.sad_frame(rng, model.BLOCK, model.BLOCK * PATTERN_COUNT, sads)


def model_outputs(patterns, settings_list, rules):
    frames = [tile_frame(patterns, settings, rule)
              for settings, rule in zip(settings_list, rules)]
    return frames, model.run_stream(frames, settings_list)


def output_files(settings_list, rules, words, outputs):
    records = [word for output in outputs for word in output["records"]]
    offsets = [data | int(last) << 32
               for output in outputs for data, last in output["offsets"]]
    first_beats = []
    beats = 0
    for settings in settings_list:
        first_beats.append(beats)
        beats += settings.blocks * model.BEATS_PER_BLOCK
    return {
        "header": [len(settings_list), beats, len(records), len(offsets), 0],
        "settings": [settings.word() for settings in settings_list],
        "records": records,
        "offsets": offsets,
        "frame_beats": first_beats,
        "errors": [],
        "patterns": words,
        "rule": [rule_word(rule) for rule in rules],
    }


def check_full(settings_list, rules, outputs):
    """Properties that let a misplaced log show in the offsets."""
    logs = pattern_logs()
    for settings, (start, step, count), output in zip(settings_list, rules, outputs):
        width = settings.width
        assert (step * width) % count and step % count and (step * WORD_BLOCKS) % count
        for index, result in enumerate(output["blocks"]):
            assert result["temporal"] and result["cost"] == result["sad"], "a block cost is not its SAD"
            expected = logs[pattern_of(index, start, step, count)]
            assert expected <= result["log"] < expected + 64, (index, result["log"], expected)

        # Every pattern gives its own offset in this frame
        by_pattern = {}
        for index, result in enumerate(output["blocks"]):
            by_pattern.setdefault(pattern_of(index, start, step, count), set()).add(result["offset"])
        assert all(len(values) == 1 for values in by_pattern.values())
        distinct = {min(values) for values in by_pattern.values()}
        assert len(distinct) == len(by_pattern), "two patterns share an offset"

    # Each block of the next frame holds another pattern than the same block
    # of the wide frame, so a word of the next frame read in its place shows
    first, second = rules[0], rules[1]
    for block in range(settings_list[1].blocks):
        assert pattern_of(block, *first) != pattern_of(block, *second)


def build_full():
    patterns = make_patterns()
    words = pattern_words(patterns)
    settings_list = [model.Settings(width, height, 0x00,
                                    model.default_reciprocal(width * height),
                                    strength, clip)
                     for width, height, _, strength, clip in FULL_PLAN]
    rules = [(start, PATTERN_STEP, PATTERN_COUNT) for _, _, start, _, _ in FULL_PLAN]

    # The outputs come from the patterns as written, as in a check
    patterns = patterns_from_words(words, PATTERN_COUNT)
    frames, outputs = model_outputs(patterns, settings_list, rules)
    check_full(settings_list, rules, outputs)

    # The bench's beats of block i are the beats of its pattern
    for (source, previous), settings, rule in zip(frames, settings_list, rules):
        beats = model.frame_beats(source, previous, settings)
        for index, (data, _, _) in enumerate(beats):
            block, beat = divmod(index, model.BEATS_PER_BLOCK)
            pattern = pattern_of(block, *rule)
            assert data == words[pattern * model.BEATS_PER_BLOCK + beat], (block, beat)

    files = output_files(settings_list, rules, words, outputs)
    description = {
        "name": "full_frame",
        "description": "A 120 x 68 frame and a 13 x 4 frame built from %d block "
                       "patterns, block i of a frame taking pattern (%d i + start) "
                       "mod %d. The pixels are not stored: the testbench forms each "
                       "beat from patterns.hex and rule.hex." % (
                           PATTERN_COUNT, PATTERN_STEP, PATTERN_COUNT),
        "generator": GENERATOR,
        "seed": PATTERN_SEED,
        "frames": len(settings_list),
        "beats": files["header"][1],
        "records": files["header"][2],
        "offset_beats": files["header"][3],
        "patterns": [{"pattern": pattern, "log": log, "sad": make_cases.cost_for_log(log)}
                     for pattern, log in enumerate(pattern_logs())],
        "frame_list": frame_list(settings_list, rules, outputs, files),
    }
    return files, description


def frame_list(settings_list, rules, outputs, files):
    frames = []
    for index, (settings, rule, output) in enumerate(zip(settings_list, rules, outputs)):
        offsets = [result["offset"] for result in output["blocks"]]
        frame = {"frame": index, "start_pattern": rule[0]}
        frame.update(settings.as_dict())
        frame.update({
            "settings_word": "%016x" % settings.word(),
            "first_beat": files["frame_beats"][index],
            "beats": settings.blocks * model.BEATS_PER_BLOCK,
            "offset_beats": len(output["offsets"]),
            "frame_sum": output["frame_sum"],
            "mean": output["mean"],
            "offset_range": [min(offsets), max(offsets)],
        })
        frames.append(frame)
    return frames


# ----------------------------------------------------------------------------
# Writing and checking
# ----------------------------------------------------------------------------

def write_folder(root, name, files, description):
    directory = os.path.join(root, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    for key, values in files.items():
        make_cases.write_hex(os.path.join(directory, key + ".hex"), values, DIGITS[key])
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    header = files["header"]
    print("%-12s %2d frames %7d beats %5d records %4d offset beats"
          % (name, header[0], header[1], header[2], header[3]))


def write_partial(root):
    case = case_partial()
    outputs, files = make_cases.build_case(case)
    check_partial(case, outputs)
    description = make_cases.describe(case, outputs, files)
    description["generator"] = GENERATOR
    write_folder(root, case.name, files, description)


def write_full(root):
    files, description = build_full()
    write_folder(root, "full_frame", files, description)


def check_folder(directory):
    """Recompute a pattern case from its patterns and rule."""
    def read(name):
        return model.read_hex(os.path.join(directory, name + ".hex"))

    header = read("header")
    frames = header[0]
    settings_list = [model.Settings.from_word(word) for word in read("settings")[:frames]]
    rules = [rule_from_word(word) for word in read("rule")[:frames]]
    count = rules[0][2]
    words = read("patterns")[:count * model.BEATS_PER_BLOCK]
    _, outputs = model_outputs(patterns_from_words(words, count), settings_list, rules)
    files = output_files(settings_list, rules, words, outputs)

    problems = []
    for key in ("header", "frame_beats"):
        if read(key)[:len(files[key])] != files[key]:
            problems.append("%s.hex differs from the frame sizes" % key)
    for key, digits in (("records", 16), ("offsets", 9)):
        expected = read(key)[:len(files[key])]
        for index, (got, want) in enumerate(zip(files[key], expected)):
            if got != want:
                problems.append("%s %d: model %0*x, file %0*x" % (key, index, digits, got, digits, want))
        if len(expected) != len(files[key]):
            problems.append("%s count: model %d, file %d" % (key, len(files[key]), len(expected)))
    return problems


def pattern_folders(root):
    return sorted(os.path.join(root, name) for name in os.listdir(root)
                  if os.path.isfile(os.path.join(root, name, "rule.hex")))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the Genipap-AQM map interlock cases, or check the "
                    "cases built from block patterns against the model.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT,
                        help="folder of the case folders (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="recompute every pattern case in the folder and compare")
    arguments = parser.parse_args(argv)

    if arguments.check:
        failed = 0
        folders = pattern_folders(arguments.output)
        for directory in folders:
            problems = check_folder(directory)
            name = os.path.basename(os.path.normpath(directory))
            if problems:
                failed += 1
                print("%-12s MISMATCH" % name)
                for line in problems[:20]:
                    print("  " + line)
            else:
                print("%-12s ok" % name)
        print("%d passed, %d failed" % (len(folders) - failed, failed))
        return 1 if failed or not folders else 0

    write_partial(arguments.output)
    write_full(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
