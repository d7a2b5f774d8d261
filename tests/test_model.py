# Reference model and decoder tests

import json
import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model" / "hmc_model.py"
sys.path.insert(0, str(ROOT / "model"))

import hmc_decoder  # noqa: E402
import hmc_model  # noqa: E402
from hmc_decoder import DecodeError  # noqa: E402
from hmc_model import NEW_STREAM, Record  # noqa: E402


def load_case(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def bits_of(text):
    return text.replace(" ", "")


def quarter_from_pixels(pixels):
    hits = 0
    tot = 0
    for pixel, value in pixels:
        hits |= 1 << pixel
        tot |= value << (4 * pixel)
    return hits, tot


def core(pixels, addr=0, tag=0, first=True, last=True):
    return hmc_model.core_from_pixels(dict(pixels), addr=addr, tag=tag, first=first, last=last)


def decode_stream(stream, pointer=0):
    return hmc_decoder.decode(hmc_model.stripe(stream), pointer)


def stream_of(result):
    return hmc_decoder.reassemble(result["lanes"])


# Record coding

def test_record_example():
    case = load_case("record_example.json")
    hits, tot = quarter_from_pixels(case["pixels"])
    addr = int(case["addr"], 0)
    assert hmc_model.encode_tree(hits) == bits_of(case["tree"])
    record = hmc_model.encode_quarter(addr, case["quarter"], hits, tot)
    assert record == bits_of(case["record"])
    assert len(record) == 37


def test_encoder_output_is_left_aligned():
    case = load_case("record_example.json")
    hits, tot = quarter_from_pixels(case["pixels"])
    record = hmc_model.encode_quarter(int(case["addr"], 0), case["quarter"], hits, tot)
    field, length = hmc_model.encoder_output(record)
    assert length == 37
    assert field >> 109 == 0
    assert field >> (110 - 37) == int(record, 2)
    assert field & ((1 << (110 - 37)) - 1) == 0


@pytest.mark.parametrize("case", load_case("record_lengths.json"), ids=["24 bits", "110 bits", "110 ones"])
def test_record_lengths(case):
    hits, tot = quarter_from_pixels(case["pixels"])
    addr = int(case["addr"], 0)
    record = hmc_model.encode_quarter(addr, case["quarter"], hits, tot)
    assert record == bits_of(case["record"])

    # Decode the record inside a part
    frames, dropped = hmc_model.pack_part(0x5A, [record])
    assert dropped == 0
    tag, records = hmc_decoder.parse_part(frames)
    assert tag == 0x5A
    assert records == [hmc_model.record_of(addr, case["quarter"], hits, tot)]


def test_tree_codes_every_hit_map():
    for hits in range(1, 1 << 16):
        tree = hmc_model.encode_tree(hits)
        assert 4 <= len(tree) <= 30
    assert hmc_model.encode_tree(1 << 15) == "0000"
    assert hmc_model.encode_tree(0xFFFF) == "11" * 15


def test_empty_quarter_has_no_record():
    with pytest.raises(ValueError):
        hmc_model.encode_quarter(0, 0, 0, 0)


# Parts, events and stream

def test_stream_example():
    case = load_case("stream_example.json")
    result = hmc_model.run(case["cores"])
    expected = [[int(frame, 0) for frame in frames] for frames in case["lanes"]]
    assert result["lanes"] == expected
    assert result["dropped"] == [0, 0, 0, 0]
    assert result["tag_errors"] == 0
    assert result["events"] == 1

    # Check the records and the decoded event
    assert hmc_model.encode_quarter(0, 0, 1 << 15, 0) == bits_of(case["records"][0])
    assert hmc_model.encode_quarter(0, 1, 1 << 0, 0) == bits_of(case["records"][1])
    events = hmc_decoder.decode(expected)
    assert len(events) == 1
    assert events[0]["tag"] == 0x37
    assert events[0]["records"] == [Record(0, 0, 1 << 15, (0,)), Record(0, 1, 1, (0,))]
    assert events[0]["frames"] == [1, 1, 1, 1]


def test_part_ends_on_frame_boundary():
    # Fill one frame exactly with the tag and a 55-bit record
    pixels = [(0, 1), (1, 2), (3, 3), (4, 4), (8, 5)]
    hits, tot = quarter_from_pixels(pixels)
    record = hmc_model.encode_quarter(0x155, 0, hits, tot)
    assert len(record) == 55

    cores = [core(pixels, addr=0x155, tag=9), core([(63, 7)], addr=0x2AA, tag=10)]
    result = hmc_model.run(cores)
    stream = stream_of(result)
    assert stream[0] == NEW_STREAM | int("{:08b}".format(9) + record, 2)
    assert len(stream) == 8
    assert all(frame & NEW_STREAM for frame in stream)

    events = hmc_decoder.decode(result["lanes"])
    assert [event["records"] for event in events] == hmc_model.expected_records(cores)
    assert events[0]["frames"] == [1, 1, 1, 1]
    assert events[1]["records"][0].quarter == 3


def test_records_cross_frames():
    cores = [core([(pixel, pixel % 16) for pixel in range(64)], addr=index, tag=0,
                  first=index == 0, last=index == 2) for index in range(3)]
    result = hmc_model.run(cores)
    parts = hmc_decoder.split_parts(stream_of(result))

    # Expect three 110-bit records and the tag to take 338 bits, so six frames
    assert [len(part) for part in parts] == [6, 6, 6, 6]
    assert parts[0][-1] & ((1 << 40) - 1) == (1 << 40) - 1
    events = hmc_decoder.decode(result["lanes"])
    assert events[0]["records"] == hmc_model.expected_records(cores)[0]


def test_empty_event_sends_tag_only_parts():
    result = hmc_model.run([core([], tag=0xC3)])
    frame = NEW_STREAM | (0xC3 << 55) | ((1 << 55) - 1)
    assert result["lanes"] == [[frame]] * 4
    assert hmc_decoder.decode(result["lanes"])[0]["records"] == []


def test_lane_pointer_carries_across_events():
    cores = [core([(0, 1), (16, 2), (32, 3)], tag=0), core([(48, 4)], tag=1)]
    result = hmc_model.run(cores)
    events = hmc_decoder.decode(result["lanes"])
    assert [len(records) for records in events[0]["parts"]] == [1, 1, 1, 0]
    assert [len(records) for records in events[1]["parts"]] == [0, 0, 0, 1]
    assert events[1]["pointer"] == 3


def test_stream_frames_rotate_over_lanes():
    cores = [core([(pixel, 15) for pixel in range(64)], tag=index, addr=index) for index in range(3)]
    result = hmc_model.run(cores)
    stream = stream_of(result)
    for index, frame in enumerate(stream):
        assert result["lanes"][index % 4][index // 4] == frame
    assert sum(len(frames) for frames in result["lanes"]) == len(stream)


# Intake behaviour

def test_tag_errors():
    tags = [0xFE, 0xFF, 0x00, 0x05, 0x06, 0x06]
    cores = [core([(index, 1)], tag=tag) for index, tag in enumerate(tags)]
    result = hmc_model.run(cores)
    assert result["tag_errors"] == 2
    events = hmc_decoder.decode(result["lanes"])
    assert [event["tag"] for event in events] == tags


def test_event_tag_comes_from_first_core():
    cores = [core([(0, 1)], tag=0x10, last=False),
             core([(1, 1)], tag=0x99, first=True, last=False),
             core([(2, 1)], tag=0x42, first=False)]
    result = hmc_model.run(cores)
    events = hmc_decoder.decode(result["lanes"])
    assert [event["tag"] for event in events] == [0x10]
    assert len(events[0]["records"]) == 3
    assert result["tag_errors"] == 0


def test_cores_before_first_are_discarded():
    cores = [core([(0, 1)], tag=3, first=False, last=False),
             core([(1, 1)], tag=3, first=False),
             core([(2, 1)], tag=4, first=False),
             core([(3, 1)], tag=8),
             core([(4, 1)], tag=9, first=False)]
    result = hmc_model.run(cores)
    assert result["cores"] == 2
    assert result["events"] == 2
    assert result["tag_errors"] == 0
    events = hmc_decoder.decode(result["lanes"])
    assert [event["tag"] for event in events] == [8, 9]


def test_incomplete_event_is_not_sent():
    cores = [core([(0, 1)], tag=1), core([(1, 1)], tag=2, last=False)]
    result = hmc_model.run(cores)
    assert result["events"] == 1
    assert len(hmc_decoder.decode(result["lanes"])) == 1


def test_random_round_trip():
    generator = random.Random(7)
    cores = []
    for step, density in enumerate((0.01, 0.05, 0.3, 0.9)):
        cores += hmc_model.random_events(generator, 60, tag=60 * step, density=density)
    result = hmc_model.run(cores)
    events = hmc_decoder.decode(result["lanes"])
    assert [event["records"] for event in events] == hmc_model.expected_records(cores)
    assert result["dropped"] == [0, 0, 0, 0]
    assert all(event["pointer"] is not None for event in events)


# Part cap

def full_quarter_cores(count, tag=5):
    # Fill quarter 0 of every core, which always lands on lane 0
    pixels = [(pixel, 15) for pixel in range(16)] + [(31, 1), (47, 2), (63, 3)]
    return [core(pixels, addr=index, tag=tag, first=index == 0, last=index == count - 1)
            for index in range(count)]


def test_part_cap_drops_records():
    # A part of the tag and k 110-bit records first counts 957 frames at k = 548,
    # so record 550 is the first dropped
    cores = full_quarter_cores(600) + [core([(16, 9)], tag=6)]
    result = hmc_model.run(cores)
    assert result["dropped"] == [600 - 549, 0, 0, 0]
    assert result["cap_flags"] == 1

    events = hmc_decoder.decode(result["lanes"])
    assert events[0]["frames"][0] == 959
    assert events[0]["capped"]
    assert [len(records) for records in events[0]["parts"]] == [549, 600, 600, 600]
    expected = hmc_model.expected_records(cores)
    kept = expected[0][:549 * 4] + [record for record in expected[0][549 * 4:] if record.quarter != 0]
    assert events[0]["records"] == kept

    # Expect the next part to start a fresh count
    assert events[1]["records"] == expected[1]
    assert events[1]["pointer"] == 0


def test_part_cap_threshold():
    # Reach exactly 956 full frames; the record after the next one is dropped
    records = ["0" * 55] + ["0" * 63] * 955 + ["1" * 110, "0" * 24, "0" * 110]
    frames, dropped = hmc_model.pack_part(0, records)
    assert len(frames) == 959
    assert dropped == 1


def test_part_cap_counts_trailing_event():
    result = hmc_model.run(full_quarter_cores(560)[:-1])
    assert result["events"] == 0
    assert result["lanes"] == [[], [], [], []]
    assert result["dropped"] == [559 - 549, 0, 0, 0]


# Decoder rejections

def example_stream():
    case = load_case("stream_example.json")
    cores = case["cores"] + [core([(20, 3), (40, 4)], addr=0x77, tag=0x38)]
    return stream_of(hmc_model.run(cores))


def with_tag(frame, tag):
    return (frame & ~(0xFF << 55)) | (tag << 55)


def test_decoder_accepts_example_stream():
    events = decode_stream(example_stream())
    assert [event["tag"] for event in events] == [0x37, 0x38]


def test_decoder_rejects_wrong_part_count():
    stream = example_stream()
    del stream[2]
    with pytest.raises(DecodeError, match="whole events"):
        decode_stream(stream)


def test_decoder_rejects_tag_mismatch():
    stream = example_stream()
    stream[2] = with_tag(stream[2], 0x36)
    with pytest.raises(DecodeError, match="tags"):
        decode_stream(stream)


def test_decoder_rejects_padding_with_zero():
    stream = example_stream()
    stream[0] &= ~1
    with pytest.raises(DecodeError, match="padding"):
        decode_stream(stream)


def test_decoder_rejects_frame_of_padding():
    stream = example_stream()
    stream.insert(1, (1 << 63) - 1)
    with pytest.raises(DecodeError, match="truncated"):
        decode_stream(stream)


def test_decoder_rejects_truncated_record():
    full = [(pixel, 6) for pixel in range(64)]
    stream = stream_of(hmc_model.run([core(full, tag=1, last=False), core(full, tag=1, first=False)]))
    assert len(stream) == 16
    del stream[3]
    with pytest.raises(DecodeError, match="truncated"):
        decode_stream(stream)


def test_decoder_rejects_lanes_out_of_step():
    lanes = hmc_model.stripe(example_stream())
    lanes[3].append(lanes[3][0])
    with pytest.raises(DecodeError, match="out of step"):
        hmc_decoder.decode(lanes)


def test_decoder_rejects_stream_without_new_stream_bit():
    stream = example_stream()
    stream[0] &= ~NEW_STREAM
    with pytest.raises(DecodeError, match="new-stream"):
        decode_stream(stream)


def test_decoder_rejects_counts_against_pointer():
    # Put the second record on lane 2 instead of lane 1
    records = ["0" * 24, "0" * 14 + "01" + "10101010" + "0000"]
    stream = []
    for lane_records in ([records[0]], [], [records[1]], []):
        stream += hmc_model.pack_part(0x37, lane_records)[0]
    with pytest.raises(DecodeError, match="lane pointer"):
        decode_stream(stream)


def test_decoder_rejects_part_over_cap():
    frames = [NEW_STREAM | ((1 << 55) - 1)] + [0] * 960
    with pytest.raises(DecodeError, match="cap"):
        hmc_decoder.parse_part(frames)


# Single-bit errors

def test_framing_bit_flips_are_caught():
    stream = example_stream()
    for index, frame in enumerate(stream):
        flips = [63] + (list(range(55, 63)) if frame & NEW_STREAM else [])
        for bit in flips:
            corrupted = list(stream)
            corrupted[index] ^= 1 << bit
            with pytest.raises(DecodeError):
                decode_stream(corrupted)


def test_most_single_bit_flips_are_caught():
    generator = random.Random(11)
    cores = hmc_model.random_events(generator, 8, density=0.02)
    lanes = hmc_model.run(cores)["lanes"]
    original = hmc_decoder.decode(lanes)
    sites = [(lane, index, bit) for lane in range(4) for index in range(len(lanes[lane])) for bit in range(64)]

    caught = 0
    samples = generator.sample(sites, 400)
    for lane, index, bit in samples:
        corrupted = [list(frames) for frames in lanes]
        corrupted[lane][index] ^= 1 << bit
        try:
            events = hmc_decoder.decode(corrupted)
        except DecodeError:
            caught += 1
            continue
        assert events != original
    assert caught > len(samples) // 2


# Command line

def run_tool(*arguments):
    return subprocess.run([sys.executable, str(MODEL), *arguments], capture_output=True, text=True,
                          env=dict(os.environ), check=False)


def test_command_line_selftest():
    process = run_tool("--selftest")
    assert process.returncode == 0, process.stdout + process.stderr
    assert "all passed" in process.stdout


def test_command_line_run():
    process = run_tool(str(CASES / "stream_example.json"))
    assert process.returncode == 0, process.stderr
    result = json.loads(process.stdout)
    assert result["lanes"] == load_case("stream_example.json")["lanes"]
