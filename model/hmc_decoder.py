# Hit-map compressor stream decoder

from hmc_model import (ADDR_BITS, CAP_THRESHOLD, LANES, NEW_STREAM, PART_CAP, PAYLOAD_BITS,
                       QUARTER_BITS, QUARTER_PIXELS, TAG_BITS, TOT_BITS, Record, bit_string)

PAYLOAD_MASK = NEW_STREAM - 1


class DecodeError(ValueError):
    """The frames do not form a valid stream."""


class _Reader:
    def __init__(self, bits, start):
        self.bits = bits
        self.position = start

    def take(self, width):
        end = self.position + width
        if end > len(self.bits):
            raise DecodeError("record truncated at the end of the part")
        value = int(self.bits[self.position:end], 2)
        self.position = end
        return value


def reassemble(lanes):
    """Rebuild the stream by taking one frame from each lane in turn, lane 0 first."""
    if len(lanes) != LANES:
        raise DecodeError("expected {} lanes, got {}".format(LANES, len(lanes)))
    total = sum(len(frames) for frames in lanes)
    for lane, frames in enumerate(lanes):
        if len(frames) != (total - lane + LANES - 1) // LANES:
            raise DecodeError("lane {} holds {} frames, out of step with the others".format(lane, len(frames)))
    stream = []
    for index in range(total):
        frame = lanes[index % LANES][index // LANES]
        if not 0 <= frame < (1 << 64):
            raise DecodeError("stream frame {} is not a 64-bit value".format(index))
        stream.append(frame)
    return stream


def split_parts(stream):
    """Cut the stream into parts at frames with the new-stream bit."""
    if stream and not stream[0] & NEW_STREAM:
        raise DecodeError("the stream does not begin with a new-stream frame")
    parts = []
    for frame in stream:
        if frame & NEW_STREAM:
            parts.append([])
        parts[-1].append(frame)
    return parts


def _parse_tree(reader):
    hits = 0

    def visit(low, size):
        nonlocal hits
        half = size // 2
        if reader.take(1) == 0:
            children = [low + half]
        elif reader.take(1) == 1:
            children = [low, low + half]
        else:
            children = [low]
        for child in children:
            if half == 1:
                hits |= 1 << child
            else:
                visit(child, half)

    visit(0, QUARTER_PIXELS)
    return hits


def parse_part(frames):
    """Return the tag and records of one part.

    A record boundary followed by nothing but ones in the last frame (at most
    62 bits) ends the part. Other bits there must form a whole record.
    """
    if not frames:
        raise DecodeError("empty part")
    if len(frames) > PART_CAP:
        raise DecodeError("part of {} frames exceeds the cap of {}".format(len(frames), PART_CAP))
    bits = "".join(bit_string(frame & PAYLOAD_MASK, PAYLOAD_BITS) for frame in frames)
    tag = int(bits[:TAG_BITS], 2)
    records = []
    position = TAG_BITS
    while True:
        rest = len(bits) - position
        if rest < PAYLOAD_BITS and "0" not in bits[position:]:
            break
        reader = _Reader(bits, position)
        try:
            addr = reader.take(ADDR_BITS)
            quarter = reader.take(QUARTER_BITS)
            hits = _parse_tree(reader)
            tots = tuple(reader.take(TOT_BITS) for i in range(QUARTER_PIXELS) if (hits >> i) & 1)
        except DecodeError:
            if rest < PAYLOAD_BITS:
                raise DecodeError("padding of part with tag 0x{:02X} is not all ones".format(tag)) from None
            raise
        records.append(Record(addr, quarter, hits, tots))
        position = reader.position
    return tag, records


def _lane_counts(total, start):
    return [total // LANES + (1 if (lane - start) % LANES < total % LANES else 0) for lane in range(LANES)]


def _merge(parts, start):
    ordered = []
    for lane, records in enumerate(parts):
        for index, record in enumerate(records):
            ordered.append(((lane - start) % LANES + LANES * index, record))
    ordered.sort(key=lambda item: item[0])
    return [record for _, record in ordered]


def decode(lanes, pointer=0):
    """Decode the frames of the four output lanes into events.

    Each event is a dict with the tag, the records of each lane's part
    (parts), the frame count of each part (frames), all records in the order
    in which their quarters arrived (records), the lane pointer at the start
    of the event (pointer) and whether a part may have lost records to the cap
    (capped). The lane pointer is tracked from the given start, and the
    record counts per lane must match it. A part of 957 frames or more may
    have dropped records, so the pointer is unknown after it until an event
    whose record count is not a multiple of four fixes it again. While it is
    unknown, pointer is None and the records are merged as if it were 0.
    """
    parts = split_parts(reassemble(lanes))
    if len(parts) % LANES:
        raise DecodeError("{} parts do not make whole events of {}".format(len(parts), LANES))

    events = []
    for first in range(0, len(parts), LANES):
        group = parts[first:first + LANES]
        decoded = [parse_part(frames) for frames in group]
        tags = [tag for tag, _ in decoded]
        if len(set(tags)) != 1:
            raise DecodeError("event {} has parts with tags {}".format(
                len(events), ", ".join("0x{:02X}".format(tag) for tag in tags)))
        lane_records = [records for _, records in decoded]
        counts = [len(records) for records in lane_records]
        total = sum(counts)
        capped = any(len(frames) >= CAP_THRESHOLD for frames in group)

        # Check the record counts against the lane pointer
        if capped:
            start = pointer
        elif pointer is None:
            matches = [start for start in range(LANES) if _lane_counts(total, start) == counts]
            if not matches:
                raise DecodeError("event {} record counts {} fit no lane pointer".format(len(events), counts))
            start = matches[0] if len(matches) == 1 else None
        else:
            if _lane_counts(total, pointer) != counts:
                raise DecodeError("event {} record counts {} do not fit lane pointer {}".format(
                    len(events), counts, pointer))
            start = pointer

        events.append(dict(tag=tags[0], parts=lane_records, frames=[len(frames) for frames in group],
                           records=_merge(lane_records, start or 0), pointer=start, capped=capped))
        if capped or start is None:
            pointer = None
        else:
            pointer = (start + total) % LANES
    return events
