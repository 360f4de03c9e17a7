import argparse
import random
import sys
from pathlib import Path

from kkdpi import frames, rules
from kkdpi.model import Model
from kkdpi.vectors import CASES, SETS, WAYS, cache_set, image_events

RULES = "windows_edges.rules"
FILLER = b"ijlnopstuvw.-_ "
LENGTH = 340

# Rule examples next to the window boundaries of windows_edges.rules, one byte
# inside and one outside where the pattern allows. Single-byte patterns share a
# flow, longer ones that would overlap go to different flows.
PLANTS = {
    "a": {64: b"GET /x", 100: b"D", 127: b"A", 128: b"A", 159: b"C", 160: b"C", 190: b"B", 191: b"B",
          192: b"A", 255: b"D", 256: b"D", 318: b"E", 319: b"E"},
    "b": {63: b"GET /x", 128: b"GET /x", 191: b"A", 224: b"B", 225: b"B", 299: b"0", 300: b"0", 301: b"1"},
    "c": {129: b"GET /x", 300: b"5", 301: b"5", 302: b"9", 303: b"7"},
    "d": {160: b"C", 301: b"%", 302: b"$", 303: b"#", 304: b"%"},
    "e": {38: b"ab", 40: b"cdefgh"},
    "e2": {64: b"GET /x", 20: b"D"},
}

# flow, data, first and last byte + 1, flow start, bad CRC, and whether the
# verdict is awaited before the next frame. Five flows share one cache set of
# four ways, so with one frame in flight the least recently used flow is
# written back at each miss.
SCRIPT = [
    ("a", "a", 0, 128, False, False, True),
    ("b", "b", 0, 64, False, False, True),
    ("c", "c", 0, 131, False, False, True),
    ("d", "d", 0, 100, False, False, True),
    ("e", "e", 0, 40, False, False, True),
    ("a", "a", 128, 200, False, False, True),
    ("b", "b", 64, 150, False, False, True),
    ("d", "d", 100, 160, False, False, False),
    ("d", "d", 160, 280, False, False, True),
    ("c", "c", 131, 301, False, False, True),
    ("e", "e", 40, 140, False, False, True),
    ("e", "e", 140, 200, False, True, True),
    ("e", "e2", 0, 70, True, False, True),
    ("a", "a", 200, 340, False, False, True),
    ("b", "b", 150, 226, False, False, True),
    ("c", "c", 301, 320, False, False, True),
    ("d", "d", 280, 310, False, False, True),
    ("b", "b", 226, 310, False, False, True),
]


class VectorError(ValueError):
    pass


def flow_data(rng, plants):
    data = bytearray(rng.choice(FILLER) for _ in range(LENGTH))
    for position, text in plants.items():
        data[position:position + len(text)] = text
    return bytes(data)


def contexts(rng):
    target = rng.randrange(SETS)
    tags = rng.sample(range(1, 8), WAYS + 1)
    return {name: (tag << 9) | (target ^ tag) for name, tag in zip("abcde", tags)}


def frame_list(rng):
    context = contexts(rng)
    data = {name: flow_data(rng, plants) for name, plants in PLANTS.items()}
    position = dict.fromkeys(context, 0)
    result = []
    for flow, source, first, end, flow_start, bad_crc, wait in SCRIPT:
        if flow_start:
            position[flow] = 0
        if first != position[flow]:
            raise VectorError(f"flow {flow} is at byte {position[flow]}, the script sends from {first}")
        if not bad_crc:
            position[flow] = end
        result.append((context[flow], data[source][first:end], flow_start, bad_crc, wait))
    return result


def verdicts(image, records):
    model = Model(image)
    return [model.frame(context, payload, flow_start, not bad_crc) for context, payload, flow_start, bad_crc, _ in records]


# least recently used way of the one set, with every frame a lookup
def write_backs(records):
    ways = []
    fills = 0
    evicted = []
    for context, *_ in records:
        if context in ways:
            ways.remove(context)
        else:
            fills += 1
            if len(ways) == WAYS:
                evicted.append(ways.pop(0))
        ways.append(context)
    return fills, evicted


def relations(image, records, results, evicted_between):
    """Where the image's events fall in the packets. An event on a packet's first byte
    is taken with the flow's previous byte, in the packet before."""
    events = image_events(image)
    found = set()
    last_frame = {}
    for number, ((context, payload, flow_start, bad_crc, _), verdict) in enumerate(zip(records, results)):
        if bad_crc:
            continue
        end = verdict.flow_offset
        start = end - len(payload)
        for position in events:
            if start < position < end - 1:
                found.add("middle byte")
            if position == end - 1:
                found.add("last byte")
            if position == start and not flow_start and context in last_frame:
                found.add("first byte")
                if evicted_between(last_frame[context], number, context):
                    found.add("first byte after a write-back")
                if last_frame[context] == number - 1 and not records[number - 1][4]:
                    found.add("first byte behind the flow's previous frame")
        last_frame[context] = number
    return found


def shifted(image, entry, delta):
    words = list(image)
    words[rules.EVENT_POSITION_BASE + entry] += delta
    return words


def insensitive_events(image, records, words):
    """Events that can move by a byte either way with no verdict changing. Moves
    that would break the ascending order of the table are left out."""
    positions = image_events(image)
    missed = []
    for entry, position in enumerate(positions):
        for delta in (-1, 1):
            moved = position + delta
            if moved < 1 or moved in positions:
                continue
            other = [frames.encode_verdict(verdict) for verdict in verdicts(shifted(image, entry, delta), records)]
            if other == words:
                missed.append(f"{position}{delta:+d}")
    return missed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the four-state run's image, frames and verdicts as $readmemh files.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    rng = random.Random(f"xcheck_windows:{arguments.seed}")

    try:
        image = rules.compile_rules(rules.read_rules(CASES / RULES)).words
        records = frame_list(rng)
    except (rules.RuleError, VectorError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if len(image) != rules.IMAGE_WORDS or not image_events(image):
        print(f"error: {RULES} gives no event table", file=sys.stderr)
        return 1
    if len({cache_set(record[0]) for record in records}) != 1:
        print("error: the flows do not share one cache set", file=sys.stderr)
        return 1

    results = verdicts(image, records)
    verdict_words = [frames.encode_verdict(verdict) for verdict in results]
    fills, evicted = write_backs(records)

    # the traffic must cross the boundaries in each way and depend on every event
    def evicted_between(before, after, context):
        return context in write_backs(records[:after])[1][len(write_backs(records[:before + 1])[1]):]

    found = relations(image, records, results, evicted_between)
    wanted = ["first byte", "middle byte", "last byte", "first byte after a write-back",
              "first byte behind the flow's previous frame"]
    missing = [name for name in wanted if name not in found]
    if missing:
        print(f"error: no event falls on a packet's {', '.join(missing)}", file=sys.stderr)
        return 1
    missed = insensitive_events(image, records, verdict_words)
    if missed:
        print(f"error: moving these events changes no verdict: {' '.join(missed)}", file=sys.stderr)
        return 1

    # frames back to back, each header followed by its payload and CRC words
    words = []
    for context, payload, flow_start, bad_crc, _ in records:
        words += frames.encode_frame(context, payload, flow_start, corrupt_crc=bad_crc)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = {
        "image": image,
        "frames": words,
        "verdicts": [word for record in verdict_words for word in record],
        "waits": [int(record[4]) for record in records],
        "evictions": evicted,
        "sizes": [len(records), len(words), fills, len(evicted)],
    }
    for name, values in files.items():
        (out / f"xcheck.{name}.hex").write_text("".join(f"{value:08x}\n" for value in values))

    flows = " ".join(f"{context:05x}" for context in dict.fromkeys(record[0] for record in records))
    print(f"{RULES}: {len(image_events(image))} events, {len(records)} frames, {len(words)} frame words, "
          f"contexts {flows}, {fills} fills, {len(evicted)} write-backs")
    print(f"events on a packet's {', '.join(sorted(found))}")
    print("every event moved by a byte changes a verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
