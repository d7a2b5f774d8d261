#!/usr/bin/env python3
# Hit-map compressor reference model

import argparse
import json
import random
import sys
from collections import namedtuple

LANES = 4
PAYLOAD_BITS = 63
NEW_STREAM = 1 << 63
TAG_BITS = 8
ADDR_BITS = 14
QUARTER_BITS = 2
TOT_BITS = 4
QUARTER_PIXELS = 16
RECORD_MIN_BITS = 24
RECORD_MAX_BITS = 110
PART_CAP = 960
CAP_THRESHOLD = 957

Record = namedtuple("Record", "addr quarter hits tots")
Record.__doc__ = """One coded quarter: core address, quarter index, 16-bit hit map
and the ToT values of the hit pixels in increasing pixel order."""


def to_int(value):
    """Accept an int, a bool or a number string such as "0x1F" or "31"."""
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def bit_string(value, width):
    return format(value, "0{}b".format(width))


def frame_count(bits):
    """Frames of a part holding this many payload bits, a partial frame included."""
    return -(-bits // PAYLOAD_BITS)


def quarter_of(hitmap, tot, quarter):
    """Return the 16-bit hit map and 64-bit ToT word of one quarter of a core."""
    hits = (hitmap >> (QUARTER_PIXELS * quarter)) & 0xFFFF
    tots = (tot >> (QUARTER_PIXELS * TOT_BITS * quarter)) & ((1 << 64) - 1)
    return hits, tots


def record_of(addr, quarter, hits, tot):
    """Return the Record that a quarter codes into, for comparison with decoded data."""
    tots = tuple((tot >> (TOT_BITS * i)) & 0xF for i in range(QUARTER_PIXELS) if (hits >> i) & 1)
    return Record(addr, quarter, hits, tots)


def encode_tree(hits):
    """Code the hit-map tree depth first, left child first, as a bit string."""
    codes = []

    def visit(low, size):
        half = size // 2
        left = (hits >> low) & ((1 << half) - 1)
        right = (hits >> (low + half)) & ((1 << half) - 1)
        if left and right:
            codes.append("11")
        elif left:
            codes.append("10")
        else:
            codes.append("0")
        if half == 1:
            return
        if left:
            visit(low, half)
        if right:
            visit(low + half, half)

    visit(0, QUARTER_PIXELS)
    return "".join(codes)


def encode_quarter(addr, quarter, hits, tot):
    """Return the record of a non-empty quarter as a bit string, first bit first.

    tot holds the ToT of quarter pixel i at bits 4i+3 to 4i.
    """
    if not hits:
        raise ValueError("an empty quarter has no record")
    parts = [bit_string(addr, ADDR_BITS), bit_string(quarter, QUARTER_BITS), encode_tree(hits)]
    for i in range(QUARTER_PIXELS):
        if (hits >> i) & 1:
            parts.append(bit_string((tot >> (TOT_BITS * i)) & 0xF, TOT_BITS))
    return "".join(parts)


def encoder_output(record):
    """Return the encoder's 110-bit left-aligned record field and the record length."""
    length = len(record)
    return int(record, 2) << (RECORD_MAX_BITS - length), length


def pack_part(tag, records):
    """Pack one lane's part of an event into frames and return (frames, dropped).

    The part is the 8-bit tag, the records back to back and ones up to the end
    of the last frame. Its frame count c(k) after record k is ceil(bits / 63),
    where bits counts the tag and the records kept up to k, and c(0) is 0. The
    part cap drops record k+1 when c(k-1) is 957 or more, which keeps a part at
    960 frames or fewer whatever the cycles between records.
    """
    chunks = [bit_string(tag, TAG_BITS)]
    bits = TAG_BITS
    dropped = 0
    count_before = 0
    count_now = 0
    for record in records:
        if count_before >= CAP_THRESHOLD:
            dropped += 1
            continue
        chunks.append(record)
        bits += len(record)
        count_before = count_now
        count_now = frame_count(bits)

    # Pad the last frame with ones
    chunks.append("1" * ((-bits) % PAYLOAD_BITS))
    payload = "".join(chunks)

    frames = []
    for start in range(0, len(payload), PAYLOAD_BITS):
        frame = int(payload[start:start + PAYLOAD_BITS], 2)
        if start == 0:
            frame |= NEW_STREAM
        frames.append(frame)
    return frames, dropped


def pack_event(tag, lane_records):
    """Pack the four lanes' records of one event, returning (parts, dropped per lane)."""
    parts = []
    dropped = []
    for records in lane_records:
        frames, lane_dropped = pack_part(tag, records)
        parts.append(frames)
        dropped.append(lane_dropped)
    return parts, dropped


def stripe(stream):
    """Spread stream frames over the output lanes, frame n on lane n mod 4."""
    return [stream[lane::LANES] for lane in range(LANES)]


def run(cores):
    """Turn a sequence of cores, taken from a core reset on, into output frames.

    Each core is a mapping with hitmap, tot, addr, tag, first and last (ints,
    bools or number strings). Cores before the first one with first set are
    discarded, as after a reset. Only complete events reach the output, but
    drops in a trailing incomplete event are counted. The result holds the
    frames per output lane, the dropped records per lane, the tag errors, the
    lanes whose part cap dropped a record (cap_flags, bit i for lane i), and
    the events and cores accepted.
    """
    pointer = 0
    discarding = True
    in_event = False
    event_tag = 0
    last_tag = None
    lane_records = [[] for _ in range(LANES)]
    stream = []
    dropped = [0] * LANES
    tag_errors = 0
    events = 0
    taken = 0

    for core in cores:
        first = bool(to_int(core["first"]))
        last = bool(to_int(core["last"]))
        if discarding and not first:
            continue
        discarding = False
        taken += 1

        # Take the tag at the first core of an event
        if not in_event:
            tag = to_int(core["tag"]) & 0xFF
            if last_tag is not None and tag != (last_tag + 1) % 256:
                tag_errors += 1
            event_tag = tag
            last_tag = tag
            in_event = True

        # Dispatch non-empty quarters round robin
        hitmap = to_int(core["hitmap"])
        tot = to_int(core["tot"])
        addr = to_int(core["addr"]) & ((1 << ADDR_BITS) - 1)
        for quarter in range(4):
            hits, tots = quarter_of(hitmap, tot, quarter)
            if hits:
                lane_records[pointer].append(encode_quarter(addr, quarter, hits, tots))
                pointer = (pointer + 1) % LANES

        # Close the event on all lanes
        if last:
            parts, event_dropped = pack_event(event_tag, lane_records)
            for frames in parts:
                stream.extend(frames)
            for lane in range(LANES):
                dropped[lane] += event_dropped[lane]
            lane_records = [[] for _ in range(LANES)]
            in_event = False
            events += 1

    if in_event:
        _, event_dropped = pack_event(event_tag, lane_records)
        for lane in range(LANES):
            dropped[lane] += event_dropped[lane]

    cap_flags = sum(1 << lane for lane in range(LANES) if dropped[lane])
    return dict(lanes=stripe(stream), dropped=dropped, tag_errors=tag_errors,
                cap_flags=cap_flags, events=events, cores=taken)


def load_cores(path):
    with open(path) as handle:
        data = json.load(handle)
    if isinstance(data, dict):
        data = data["cores"]
    return data


def core_from_pixels(pixels, addr=0, tag=0, first=True, last=True):
    """Build a core from {pixel: tot} with pixel 0 to 63."""
    hitmap = 0
    tot = 0
    for pixel, value in pixels.items():
        hitmap |= 1 << pixel
        tot |= (value & 0xF) << (TOT_BITS * pixel)
    return dict(hitmap=hitmap, tot=tot, addr=addr, tag=tag, first=first, last=last)


def random_events(generator, count, tag=0, max_cores=6, density=0.05):
    """Return cores of count random events with sequential tags."""
    cores = []
    for event in range(count):
        length = generator.randint(1, max_cores)
        for index in range(length):
            hitmap = 0
            for pixel in range(64):
                if generator.random() < density:
                    hitmap |= 1 << pixel
            cores.append(dict(hitmap=hitmap, tot=generator.getrandbits(256),
                              addr=generator.getrandbits(ADDR_BITS), tag=(tag + event) % 256,
                              first=index == 0, last=index == length - 1))
    return cores


def expected_records(cores):
    """List the non-empty quarters of each complete event in arrival order."""
    events = []
    current = []
    started = False
    for core in cores:
        if not started and not to_int(core["first"]):
            continue
        started = True
        hitmap = to_int(core["hitmap"])
        tot = to_int(core["tot"])
        for quarter in range(4):
            hits, tots = quarter_of(hitmap, tot, quarter)
            if hits:
                current.append(record_of(to_int(core["addr"]), quarter, hits, tots))
        if to_int(core["last"]):
            events.append(current)
            current = []
    return events


def selftest():
    import hmc_decoder

    failures = 0

    def check(name, passed):
        nonlocal failures
        print("selftest: {:<40} {}".format(name, "ok" if passed else "FAILED"))
        if not passed:
            failures += 1

    # Check the worked record
    record = encode_quarter(0x0A5C, 1, (1 << 0) | (1 << 9), (5 << 0) | (12 << 36))
    check("record example", record == "0010100101110001111010101010001011100")

    # Check the shortest and longest records
    check("record of 24 bits", len(encode_quarter(0, 0, 1 << 15, 0)) == RECORD_MIN_BITS)
    check("record of 110 bits", len(encode_quarter(0, 0, 0xFFFF, 0)) == RECORD_MAX_BITS)

    # Check the worked stream
    cores = [core_from_pixels({15: 0}, tag=0x37, last=False),
             core_from_pixels({16: 0}, tag=0x37, first=False)]
    lanes = run(cores)["lanes"]
    check("stream example", lanes[0] == [0x9B8000007FFFFFFF] and all(len(frames) == 1 for frames in lanes))

    # Round trip random events through the decoder
    generator = random.Random(1)
    cores = random_events(generator, 200)
    result = run(cores)
    decoded = hmc_decoder.decode(result["lanes"])
    check("random round trip", [event["records"] for event in decoded] == expected_records(cores))

    # Fill one lane past the part cap
    full = {pixel: 15 for pixel in range(16)}
    full.update({31: 1, 47: 2, 63: 3})
    cores = [dict(core_from_pixels(full, addr=index, tag=5), first=index == 0, last=index == 599)
             for index in range(600)]
    result = run(cores)
    check("part cap", result["dropped"] == [51, 0, 0, 0] and result["lanes"][0][0] >> 63 == 1
          and len(hmc_decoder.decode(result["lanes"])[0]["parts"][0]) == 549)

    print("selftest: {} failed".format(failures) if failures else "selftest: all passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hit-map compressor reference model")
    parser.add_argument("cores", nargs="?", help="JSON file with a list of cores, or an object holding one as cores")
    parser.add_argument("--selftest", action="store_true", help="run the quick self-check")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if not arguments.cores:
        parser.error("give a cores file or --selftest")

    result = run(load_cores(arguments.cores))
    result["lanes"] = [["0x{:016X}".format(frame) for frame in frames] for frames in result["lanes"]]
    json.dump(result, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
