#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# roir_model.py: transaction-level reference model of the router
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants of the Glacier-ROIR Interface Specification
# ----------------------------------------------------------------------------

CHANNELS        = 24
INDEX_DEPTH     = 8
RING_WORDS      = 256
TABLE_ENTRIES   = 8
LANES           = 4
LIFETIME_TICKS  = 3
EXPIRY_WINDOW   = 4

ADDR_TIMEOUT    = 0x01
ADDR_ENABLE     = 0x02
ADDR_AGE_PERIOD = 0x03

RESET_VALUE     = {ADDR_TIMEOUT: 0x800, ADDR_ENABLE: 0xFFFFFF, ADDR_AGE_PERIOD: 0x800}
FIELD_MASK      = {ADDR_TIMEOUT: 0xFFFF, ADDR_ENABLE: 0xFFFFFF, ADDR_AGE_PERIOD: 0xFFFF}

# ----------------------------------------------------------------------------
# Limits of a legal stimulus file
# ----------------------------------------------------------------------------

# A write lands in the core at one cycle up to its acknowledge, at most 12 register cycles of
# 40 ns after the request, which the testbench raises at the first register edge after the line.
REG_PERIOD_NS   = 40.0
CORE_PERIOD_NS  = 9.26
ACK_LIMIT       = 12
WRITE_LANDING   = (0, int((ACK_LIMIT + 1) * REG_PERIOD_NS / CORE_PERIOD_NS) + 2)
WRITE_SETTLE    = WRITE_LANDING[1] + 2      # traffic this close after a write must not depend on it
WRITE_SPACING   = 100                       # one register access at a time
EDGE_MARGIN     = 3             # eviction or age tick this close to a compare is a race
RING_WRITE      = 4             # cycles from a payload word's transfer to its ring write
COMPARE_WINDOW  = (-2, 3)       # header offsets from an accept at which the compare may or may not see it
TIMEOUT_MINIMUM = 8             # the accept compare is registered by then
GATHER_SLACK    = 32            # lane cycles added to each gather estimate

# ----------------------------------------------------------------------------
# Stimulus records
# ----------------------------------------------------------------------------


@dataclass
class Fragment:
    line: int
    cycle: int
    channel: int
    serial: int
    bcid: int
    length: int
    stored: bool = False
    start: int = 0
    gone: int | None = None
    gone_last: int | None = None
    evicted_by: "Fragment | None" = None
    freed_by_disable: bool = False
    doubt: str = ""
    claims: list = field(default_factory=list)

    @property
    def done(self):
        return self.cycle + 2 * self.length

    def words(self):
        return {(self.start + i) % RING_WORDS for i in range(self.length)}

    def payload(self):
        return [(self.channel & 0xFF) << 24 | (self.serial & 0xFF) << 16 | i for i in range(self.length)]


@dataclass
class Accept:
    line: int
    cycle: int
    l1id: int
    bcid: int
    mask: int
    region: int = 0
    timeout: int = 0
    claimed: dict = field(default_factory=dict)
    closed: set = field(default_factory=set)
    release: dict = field(default_factory=dict)
    finish: int = 0

    @property
    def expiry(self):
        return self.cycle + self.timeout

    def channels(self):
        return [c for c in range(CHANNELS) if self.region >> c & 1]


class Errors:
    def __init__(self, path):
        self.path = path
        self.messages = []

    def add(self, line, text):
        self.messages.append(f"{self.path}:{line}: error: {text}")

# ----------------------------------------------------------------------------
# Registers as seen by the core
# ----------------------------------------------------------------------------


class Registers:
    def __init__(self):
        self.writes = {address: [] for address in RESET_VALUE}

    def write(self, cycle, address, data):
        if address in self.writes:
            self.writes[address].append((cycle, data & FIELD_MASK[address]))

    def values(self, address, cycle):
        # A write may land anywhere in its window, so both values are possible there
        settled = RESET_VALUE[address]
        possible = set()
        for written, data in self.writes[address]:
            if written + WRITE_SETTLE <= cycle:
                settled = data
            elif written <= cycle:
                possible.add(data)
        return possible | {settled}

    def value(self, address, cycle):
        values = self.values(address, cycle)
        return values.pop() if len(values) == 1 else None

    def enable(self, channel, cycle):
        bits = {value >> channel & 1 for value in self.values(ADDR_ENABLE, cycle)}
        return bits.pop() if len(bits) == 1 else None

    def disabled_spans(self, channel):
        spans = []
        state = RESET_VALUE[ADDR_ENABLE] >> channel & 1
        for written, data in self.writes[ADDR_ENABLE]:
            bit = data >> channel & 1
            if state and not bit:
                spans.append([written, None])
            elif bit and not state:
                spans[-1][1] = written
            state = bit
        return spans

    def period_edges(self, latest):
        # A new period takes effect within one old period of the write's landing, so the
        # earliest and the latest schedules of period changes bound the ticks
        edges = [(-1 << 40, RESET_VALUE[ADDR_AGE_PERIOD])]
        for written, data in self.writes[ADDR_AGE_PERIOD]:
            begin = written + WRITE_LANDING[0]
            if latest:
                begin = written + WRITE_LANDING[1] + edges[-1][1]
            edges.append((max(begin, edges[-1][0]), data))
        return edges

    def age_ticks(self, first, last):
        # Least and most age ticks seen from cycle first to cycle last
        lows = []
        highs = []
        for latest in (False, True):
            edges = self.period_edges(latest)
            low = 0
            high = 0
            for number, (begin, period) in enumerate(edges):
                end = edges[number + 1][0] if number + 1 < len(edges) else 1 << 40
                length = min(end, last) - max(begin, first)
                if length <= 0 or period == 0:
                    continue
                low += length // period
                high += -(-length // period)
                if first < begin:
                    low -= 1
                    high += 1
            lows.append(low)
            highs.append(high)
        return max(0, min(lows)), max(highs)

# ----------------------------------------------------------------------------
# Stimulus file
# ----------------------------------------------------------------------------

DECIMAL = re.compile(r"[0-9]+")
PATTERN = {10: DECIMAL, 16: re.compile(r"[0-9a-fA-F]+")}


def parse(path, errors):
    fragments = []
    accepts = []
    registers = Registers()
    serial = [0] * CHANNELS
    last_cycle = 0
    last_write = None
    end = None
    shapes = {"frag": (10, 16, 10), "l1a": (16, 16, 16), "write": (16, 16), "end": ()}

    with open(path) as stream:
        lines = list(enumerate(stream, 1))
    for number, text in lines:
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue

        # Fields
        kind = fields[1] if len(fields) > 1 else ""
        shape = shapes.get(kind)
        if shape is None or len(fields) != 2 + len(shape) or not DECIMAL.fullmatch(fields[0]) \
                or not all(PATTERN[base].fullmatch(word) for word, base in zip(fields[2:], shape)):
            errors.add(number, f"cannot read '{text.strip()}'")
            continue
        cycle = int(fields[0])
        values = [int(word, base) for word, base in zip(fields[2:], shape)]

        # Order
        if end is not None:
            errors.add(number, "line after 'end'")
        if cycle < last_cycle:
            errors.add(number, f"cycle {cycle} is earlier than the line before")
        last_cycle = cycle

        if kind == "frag":
            channel, bcid, length = values
            if not 0 <= channel < CHANNELS or bcid > 0xFFF or not 0 <= length <= 255:
                errors.add(number, "channel, BCID or length out of range")
                continue
            previous = next((f for f in reversed(fragments) if f.channel == channel), None)
            if previous and cycle < previous.done + 2:
                errors.add(number, f"channel {channel} is still sending line {previous.line}")
            fragments.append(Fragment(number, cycle, channel, serial[channel], bcid, length))
            serial[channel] += 1
        elif kind == "l1a":
            l1id, bcid, mask = values
            if l1id > 0xFFFF or bcid > 0xFFF or mask > 0xFFFFFF:
                errors.add(number, "L1 ID, BCID or mask out of range")
                continue
            if accepts and accepts[-1].cycle == cycle:
                errors.add(number, "two accepts in one cycle")
            accepts.append(Accept(number, cycle, l1id, bcid, mask))
        elif kind == "write":
            address, data = values
            if address > 0xFF or data > 0xFFFFFFFF:
                errors.add(number, "address or data out of range")
                continue
            if last_write is not None and cycle < last_write + WRITE_SPACING:
                errors.add(number, f"register write within {WRITE_SPACING} cycles of the one before")
            last_write = cycle
            registers.write(cycle, address, data)
        else:
            end = cycle

    # Drain
    if end is None:
        errors.add(len(lines), "no 'end' line")
        end = last_cycle
    for fragment in fragments:
        if fragment.done > end:
            errors.add(fragment.line, "fragment still sending at 'end'")
    return fragments, accepts, registers

# ----------------------------------------------------------------------------
# Index and ring of each channel
# ----------------------------------------------------------------------------


def fill_indexes(fragments, registers, errors):
    for channel in range(CHANNELS):
        held = []
        write_pointer = 0
        spans = registers.disabled_spans(channel)
        for fragment in [f for f in fragments if f.channel == channel] + [None]:
            now = fragment.cycle if fragment else 1 << 40

            # Disabled spans before this header
            while spans and spans[0][0] < now:
                off, on = spans.pop(0)
                for entry in list(held):
                    if on is not None and entry.done >= on:
                        if entry.done < on + WRITE_SETTLE:
                            entry.doubt = "completes as its channel is enabled again"
                        continue
                    entry.gone = max(off + WRITE_LANDING[0], entry.done)
                    entry.gone_last = max(off + WRITE_LANDING[1], entry.done)
                    entry.freed_by_disable = True
                    held.remove(entry)
            if fragment is None:
                break

            # Enable at the header
            enabled = registers.enable(channel, fragment.cycle)
            if enabled is None:
                errors.add(fragment.line, "header inside the window of a CHANNEL_ENABLE write")
            if not enabled:
                continue

            # Eviction, oldest first. A victim of index space leaves as the new header is indexed,
            # a victim of ring space may be matched until the new fragment's words reach its own.
            fragment.start = write_pointer
            while held and (len(held) >= INDEX_DEPTH or any(fragment.words() & e.words() for e in held)):
                oldest = held.pop(0)
                oldest.gone = fragment.cycle
                oldest.gone_last = fragment.cycle
                overlap = [(word - fragment.start) % RING_WORDS for word in oldest.words() & fragment.words()]
                if overlap:
                    oldest.gone_last = fragment.cycle + 2 * (min(overlap) + 1) + RING_WRITE
                oldest.evicted_by = fragment
            fragment.stored = True
            write_pointer = (write_pointer + fragment.length) % RING_WORDS
            held.append(fragment)

# ----------------------------------------------------------------------------
# Matching, timeout and claims
# ----------------------------------------------------------------------------


def before_expiry(accept, cycle, what, line, errors):
    # True when counted, False when too late, None inside the tolerance window
    if cycle < accept.expiry - EXPIRY_WINDOW:
        return True
    if cycle >= accept.expiry:
        return False
    errors.add(line, f"{what} at cycle {cycle} falls in the timeout window of L1 ID {accept.l1id:04x} "
                     f"(expiry {accept.expiry})")
    return None


def claim(accept, channel, fragment, errors):
    fragment.claims.append((accept, channel))
    accept.claimed[channel] = fragment
    if not before_expiry(accept, fragment.done, "last word", fragment.line, errors):
        accept.closed.add(channel)


def status(accept, fragment, registers):
    # True when the compare sees the entry, False when not, else the reason for doubt
    compare = accept.cycle + 2
    low = registers.age_ticks(fragment.cycle + EDGE_MARGIN, compare - EDGE_MARGIN)[0]
    high = registers.age_ticks(fragment.cycle - EDGE_MARGIN, compare + EDGE_MARGIN)[1]
    if low >= LIFETIME_TICKS:
        return False
    if fragment.gone is not None and fragment.gone_last < compare - EDGE_MARGIN:
        if fragment.freed_by_disable and fragment.claims:
            return "was claimed when its channel was disabled, so it may still be stored"
        return False
    if fragment.gone is not None and fragment.gone <= compare + EDGE_MARGIN:
        return "is evicted or freed as the accept compares"
    if fragment.doubt:
        return fragment.doubt
    if high >= LIFETIME_TICKS:
        return "reaches the end of its lifetime as the accept compares"
    return True


def compare(accept, stored, registers, errors):
    for channel in accept.channels():
        for fragment in reversed(stored[channel]):
            if fragment.cycle > accept.cycle - 2 or fragment.bcid != accept.bcid:
                continue
            seen = status(accept, fragment, registers)
            if seen is False:
                continue
            if seen is not True:
                errors.add(accept.line, f"entry of channel {channel} from line {fragment.line} {seen}")
            claim(accept, channel, fragment, errors)
            break


def check_header(fragment, accepts, errors):
    for accept in accepts:
        if not accept.region >> fragment.channel & 1 or accept.bcid != fragment.bcid:
            continue
        if fragment.channel in accept.claimed or fragment.channel in accept.closed:
            continue
        if before_expiry(accept, fragment.cycle, "header", fragment.line, errors):
            claim(accept, fragment.channel, fragment, errors)
        else:
            accept.closed.add(fragment.channel)


def match(fragments, accepts, registers, errors):
    stored = {channel: [] for channel in range(CHANNELS)}
    taken = []

    # Accepts compare before headers of cycle t-1 on, which are checked against them instead
    steps = [(f.cycle, 1, f) for f in fragments if f.stored] + [(a.cycle - 1, 0, a) for a in accepts]
    for _, _, item in sorted(steps, key=lambda step: step[:2]):
        if isinstance(item, Fragment):
            check_header(item, taken, errors)
            stored[item.channel].append(item)
            continue

        # Region and timeout latched at the transfer
        for channel in range(CHANNELS):
            if item.mask >> channel & 1 and registers.enable(channel, item.cycle) is None:
                errors.add(item.line, f"accept inside the window of a CHANNEL_ENABLE write ({channel})")
        item.region = item.mask & max(registers.values(ADDR_ENABLE, item.cycle))
        item.timeout = registers.value(ADDR_TIMEOUT, item.cycle)
        if item.timeout is None:
            errors.add(item.line, "accept inside the window of a TIMEOUT write")
            item.timeout = max(registers.values(ADDR_TIMEOUT, item.cycle))
        if item.timeout < TIMEOUT_MINIMUM:
            errors.add(item.line, f"TIMEOUT below {TIMEOUT_MINIMUM} cycles")
        compare(item, stored, registers, errors)
        taken.append(item)

    # Channels never found are closed by the timer
    for accept in accepts:
        for channel in accept.channels():
            if channel not in accept.claimed:
                accept.closed.add(channel)


def check_window(fragments, accepts, registers, errors):
    # A header of the accept's BCID close to the accept may or may not be seen by its compare,
    # so where an older live entry of that BCID is stored either entry may be taken
    for accept in accepts:
        for channel in accept.channels():
            same = [f for f in fragments if f.stored and f.channel == channel and f.bcid == accept.bcid]
            for number, fragment in enumerate(same):
                offset = fragment.cycle - accept.cycle
                if not COMPARE_WINDOW[0] <= offset <= COMPARE_WINDOW[1]:
                    continue
                older = next((entry for entry in reversed(same[:number])
                              if status(accept, entry, registers) is not False), None)
                if older:
                    errors.add(fragment.line, f"header {offset:+d} cycles from L1 ID {accept.l1id:04x} is inside "
                                              f"its compare window while the entry of line {older.line} of the "
                                              f"same BCID is live, so either may be taken")

# ----------------------------------------------------------------------------
# Lane-time estimate and back-pressure checks
# ----------------------------------------------------------------------------


def gather(accepts, errors):
    # Lanes are taken as always ready, each event as one word a cycle. Bank contention is
    # allowed for by an eighth of a cycle more for each word read, and a fixed slack on top.
    lanes = [0] * LANES
    for accept in accepts:
        lane = min(range(LANES), key=lambda number: lanes[number])
        clock = max(accept.cycle + 4, lanes[lane]) + 1
        words = 1
        for channel in accept.channels():
            fragment = accept.claimed.get(channel)
            if channel in accept.closed:
                clock = max(clock, accept.expiry + 2) + 1
                words += 1
                accept.release[channel] = accept.expiry + 2 * EDGE_MARGIN
            else:
                clock = max(clock, fragment.done + 3) + 1 + fragment.length
                words += 1 + fragment.length
                accept.release[channel] = clock + words // 8 + GATHER_SLACK
        lanes[lane] = clock + 2
        accept.finish = lanes[lane] + (words + 2) // 8 + GATHER_SLACK

    # Outstanding accepts
    for number, accept in enumerate(accepts):
        waiting = [a for a in accepts[:number] if a.finish >= accept.cycle]
        if len(waiting) >= TABLE_ENTRIES - 1:
            errors.add(accept.line, f"{len(waiting) + 1} accepts may be outstanding")


def check_stalls(fragments, errors):
    for fragment in fragments:
        if fragment.evicted_by is None:
            continue
        for accept, channel in fragment.claims:
            if accept.release[channel] >= fragment.gone:
                errors.add(fragment.evicted_by.line,
                           f"channel {channel} may wait for space held by L1 ID {accept.l1id:04x} "
                           f"(entry of line {fragment.line}), so its sender would stall")

# ----------------------------------------------------------------------------
# Event listing
# ----------------------------------------------------------------------------


def event_words(accept):
    words = [0xA << 28 | accept.l1id << 12 | accept.bcid]
    timeout_mask = 0
    for channel in accept.channels():
        if channel in accept.closed:
            timeout_mask |= 1 << channel
            words.append(0xB << 28 | 1 << 27 | channel << 22 | accept.bcid)
        else:
            fragment = accept.claimed[channel]
            words.append(0xB << 28 | channel << 22 | fragment.length << 12 | fragment.bcid)
            words += fragment.payload()
    words.append(0xC << 28 | len(words) + 2)
    words.append(0xD << 28 | timeout_mask)
    return words


def run(path):
    errors = Errors(path)
    fragments, accepts, registers = parse(path, errors)
    fill_indexes(fragments, registers, errors)
    match(fragments, accepts, registers, errors)
    check_window(fragments, accepts, registers, errors)
    gather(accepts, errors)
    check_stalls(fragments, errors)
    listing = []
    for accept in sorted(accepts, key=lambda a: a.l1id):
        words = " ".join(f"{word:08x}" for word in event_words(accept))
        listing.append(f"EVENT {accept.l1id:04x} {words}")
    return listing, errors.messages


def main():
    parser = argparse.ArgumentParser(description="Events that a stimulus file must produce.")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", help="listing file (default: standard output)")
    arguments = parser.parse_args()

    try:
        listing, messages = run(arguments.stimulus)
    except OSError as error:
        sys.exit(f"{arguments.stimulus}: {error.strerror}")
    if messages:
        print("\n".join(messages), file=sys.stderr)
        print(f"{len(messages)} error(s), no listing written", file=sys.stderr)
        return 1
    text = "".join(line + "\n" for line in listing)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
