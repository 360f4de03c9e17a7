#!/usr/bin/env python3
"""Stimulus and expected results for the engine testbench, from the kkdpi model."""
import argparse
import random
import sys
from pathlib import Path

from kkdpi import frames, rules
from kkdpi.model import Context, Model

LINES = 2048
MASK32 = 0xFFFFFFFF
RELEASE_WORDS = 644

LITERALS = b"abcxyz019 ./-:%\x00\x7f\x80\xfe\xff"
CLASSES = ["[a-f]", "[^a-z]", "[0-9a-f]", "[\\x80-\\xff]", "[xyz]", "[^\\x00]", ".", "\\d", "\\w", "\\s", "\\W",
           "[ab\\]]", "[-a]"]
QUANTIFIERS = ["*", "+", "?", "{2}", "{1,3}", "{2,}", "{,2}", "{3,5}"]

# ecc flags of a load, as the testbench applies them to the two read beats
ECC_NONE, ECC_CORRECTED_0, ECC_CORRECTED_1, ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH = range(6)

# how the testbench must dispatch a job
DISPATCH_ANY, DISPATCH_FOLLOW, DISPATCH_LOAD = range(3)


def literal(rng):
    byte = rng.choice(LITERALS)
    if chr(byte).isalnum() or byte == 0x20:
        return chr(byte)
    return f"\\x{byte:02x}"


def random_pattern(rng, depth=0):
    choice = rng.random()
    if depth > 3 or choice < 0.3:
        return "".join(literal(rng) for _ in range(rng.randint(1, 4)))
    if choice < 0.45:
        return rng.choice(CLASSES)
    if choice < 0.65:
        return random_pattern(rng, depth + 1) + random_pattern(rng, depth + 1)
    if choice < 0.8:
        return "(" + "|".join(random_pattern(rng, depth + 1) for _ in range(rng.randint(2, 3))) + ")"
    if choice < 0.88:
        return literal(rng) + ".*" + literal(rng)
    return "(" + random_pattern(rng, depth + 1) + ")" + rng.choice(QUANTIFIERS)


# a rule that matches most bytes of ordinary traffic says little about the others
def too_common(words, rng):
    text = bytes(rng.choice(LITERALS) for _ in range(200))
    return Model(words).frame(0, text, flow_start=True).match_count > 20


def random_rule_set(rng):
    indices = rng.sample(range(rules.RULES), rules.RULES)
    chosen = []
    misses = 0
    for index in indices:
        while misses < 40:
            pattern = random_pattern(rng)
            if rng.random() < 0.15:
                pattern = "^" + pattern
            rule = rules.Rule(index, f"r{index}", pattern.encode())
            try:
                rules.compile_rules(chosen + [rule])
            except rules.RuleError as error:
                misses += 1
                if "empty string" in str(error) or "does not fit" in str(error) or "more than 64" in str(error):
                    continue
                raise
            if too_common(rules.compile_rules([rule]).words, rng):
                misses += 1
                continue
            chosen.append(rule)
            break
    if not chosen:
        raise SystemExit("engine_vectors: no random rule fitted")
    return chosen, rules.compile_rules(chosen).words


# dense enough that most bytes change the state, sparse enough that the
# accepting states do not all stay set
def random_image(rng):
    def sparse(bits, density):
        return sum(1 << bit for bit in range(bits) if rng.random() < density)

    words = []
    for _ in range(256):
        value = sparse(64, 0.25)
        words += [value & MASK32, value >> 32]
    words += [sparse(32, 0.12) for _ in range(64)]
    for _ in range(32):
        value = sparse(64, 0.06)
        words += [value & MASK32, value >> 32]
    first = sparse(64, 0.5)
    words += [first & MASK32, first >> 32]
    # sticky and init stay off the accepting states, as in every compiled image
    words.append(sparse(16, 0.3))
    words.append(sparse(16, 0.5) | 1)
    return words


def payload_maker(rng, rule_list):
    makers = []
    for rule in rule_list:
        _, node = rules.parse_pattern(rule.pattern)
        makers.append(lambda node=node: rules.example(node, rng, LITERALS))

    def make(length):
        data = b""
        while len(data) < length:
            choice = rng.random()
            if makers and choice < 0.4:
                data += rng.choice(makers)()
            elif choice < 0.75:
                data += bytes(rng.choice(LITERALS) for _ in range(rng.randint(1, 10)))
            else:
                data += bytes(rng.randrange(256) for _ in range(rng.randint(1, 16)))
        return data[:length]

    return make


def random_length(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.randint(1, 24)
    if choice < 0.9:
        return rng.randint(25, 300)
    if choice < 0.97:
        return rng.randint(301, frames.MAX_LENGTH - 1)
    return rng.choice([1, 8, 9, frames.MAX_LENGTH])


def rule_line(index, pattern, offset=None, depth=None):
    window = [f"{key}={value}" for key, value in (("offset", offset), ("depth", depth)) if value is not None]
    name = f"w{index}" + ("@" + ",".join(window) if window else "")
    # a blank would end the pattern field, so it goes in as an escape
    return f"{index} {name} " + pattern.replace(" ", "\\x20")


def compile_lines(lines):
    rule_list = rules.parse_rules("\n".join(lines) + "\n")
    return rule_list, rules.compile_rules(rule_list).words


def image_events(words):
    if len(words) == RELEASE_WORDS:
        return []
    count = words[RELEASE_WORDS] & 0x3F
    return [(words[RELEASE_WORDS + 1 + e] & 0x1FFFF, words[RELEASE_WORDS + 1 + e] >> 17 & 0x1F)
            for e in range(count)]


def window_fields(word2):
    return word2 >> 33 & 0x3F, word2 >> 39 & 0xFFFF


def windowed_mask(rule_list):
    return sum(1 << rule.index for rule in rule_list if rule.offset or rule.depth is not None)


def edge_rules(rng):
    digit = rng.randint(8, 20)
    return compile_lines([
        rule_line(0, "GET ", offset=rng.choice([37, 64, 100])),
        rule_line(1, "[0-9]", offset=digit, depth=1),
        rule_line(2, "[a-z]", offset=digit + 1, depth=2),
        rule_line(3, "ab", depth=rng.randint(2, 6)),
        rule_line(4, "xyz", offset=0, depth=rng.randint(20, 40)),
        rule_line(5, "abc"),
        rule_line(6, "(ab|xy)cd", offset=rng.randint(30, 60), depth=rng.randint(4, 12)),
        rule_line(7, "^z.*9", depth=rng.randint(40, 80)),
        rule_line(8, "[xyz]{2}", offset=rules.MAX_OFFSET, depth=rules.MAX_DEPTH),
    ])


# single-class rules need no free state of their own, so all sixteen can be
# gated and give 32 events on consecutive bytes
DENSE_CLASSES = ["[0-9]", "[a-f]", "[xyz]", "[^a-z]", "\\d", "[0-4]", "[5-9]", "[abc]", "[.:/-]", "[%-]",
                 "[\\x00\\x7f]", "[\\x80-\\xff]", "z", "a", "9", "[!-/]"]


def dense_rules(rng):
    base = rng.choice([1, 2, rng.randint(3, 40)])
    count = len(DENSE_CLASSES)
    return compile_lines([rule_line(index, DENSE_CLASSES[index], offset=base + index, depth=count)
                          for index in range(count)])


def random_window_rules(rng):
    while True:
        rule_list, words = random_window_set(rng)
        if image_events(words):
            return rule_list, words


def random_window_set(rng):
    lines = []
    for index in sorted(rng.sample(range(rules.RULES), rng.randint(4, 10))):
        for _ in range(30):
            pattern = random_pattern(rng)
            anchored = rng.random() < 0.1
            offset = depth = None
            if rng.random() < 0.8:
                if not anchored and rng.random() < 0.7:
                    offset = rng.choice([0, rng.randint(1, 12), rng.randint(1, 200)])
                if offset is None or rng.random() < 0.6:
                    depth = rng.randint(1, 150)
            line = rule_line(index, ("^" if anchored else "") + pattern, offset, depth)
            try:
                compile_lines(lines + [line])
                if too_common(compile_lines([rule_line(index, pattern)])[1], rng):
                    continue
            except rules.RuleError:
                continue
            lines.append(line)
            break
    return compile_lines(lines)


# follow states here take the numbers of the gated states of the edge rules
def release_rules():
    return compile_lines([
        rule_line(0, "(ab|xy)cdefgh"),
        rule_line(1, "(a|b)c(d|e)f(0|1)"),
        rule_line(2, "(12|34)5(6|7)8(x|y)z"),
        rule_line(3, "x(y|z)(0|1)(a|b)(c|d)"),
        rule_line(4, "GET "),
    ])


def makers_of(rng, rule_list):
    makers = []
    for rule in rule_list:
        _, node = rules.parse_pattern(rule.pattern)
        makers.append(lambda node=node: rules.example(node, rng, LITERALS))
    return makers


# examples of each windowed rule that start or end on either side of its edges
def edge_plants(rng, rule_list, makers):
    plants = []
    for rule, make in zip(rule_list, makers):
        if rule.offset:
            plants.append((rule.offset + rng.choice([-1, 0, 0, 1]), make()))
        if rule.depth is not None:
            text = make()
            end = rule.offset + rule.depth - rng.choice([0, 1, 1])
            plants.append((end - len(text) + 1, text))
    return plants


def flow_bytes(rng, length, plants):
    data = bytearray(rng.choice(LITERALS) if rng.random() < 0.9 else rng.randrange(256) for _ in range(length))
    for start, text in plants:
        if 0 <= start and start + len(text) <= length:
            data[start:start + len(text)] = text
    return bytes(data)


# each event lands on the first, the last or a middle byte of its packet
def cut_flow(rng, length, events, step):
    cuts = set()
    kept = set()
    for position in events:
        if position >= length:
            continue
        mode = rng.randrange(3)
        if mode == 0:
            cuts.add(position)
        elif mode == 1:
            cuts.add(position + 1)
        else:
            kept |= {position, position + 1}
    position = 0
    while position < length:
        position += step()
        cuts.add(position)

    lengths = []
    last = 0
    for cut in sorted(cut for cut in cuts - kept if 0 < cut < length) + [length]:
        while cut - last > frames.MAX_LENGTH:
            lengths.append(frames.MAX_LENGTH)
            last += frames.MAX_LENGTH
        lengths.append(cut - last)
        last = cut
    return [length for length in lengths if length]


def short_step(rng):
    return lambda: rng.randint(1, 40) if rng.random() < 0.5 else random_length(rng)


class Flow:
    def __init__(self, context, line, data, lengths, flow_start):
        self.context = context
        self.line = line
        self.data = data
        self.lengths = lengths
        self.done = 0
        self.flow_start = flow_start

    def next_payload(self):
        length = self.lengths.pop(0)
        self.done += length
        return self.data[self.done - length:self.done]


class Writer:
    def __init__(self, out, rng, far):
        self.out = out
        self.rng = rng
        self.lines = []
        self.payload = bytearray()
        self.images = 0
        self.model = None
        self.previous = None
        self.events = []
        self.windowed = 0
        self.seen = {name: 0 for name in ("match", "spanning", "FLOW_START", "RESTARTED", "CONTEXT_ERROR",
                                          "ECC_CORRECTED", "follower", "reset", "poison", "preload", "long",
                                          "event on a first byte", "event on a last byte", "event on a middle byte",
                                          "events on consecutive bytes", "32 events", "window match",
                                          "first-byte event on a follower", "first-byte event on a load",
                                          "flow start inside a window", "context error inside a window",
                                          "window preload", "release image after events",
                                          "stale event on a live state")}
        if far:
            self.seen["event above 65,535"] = 0

    def chain_break(self):
        self.previous = None

    def load(self, words, windowed=0):
        events = image_events(words)
        if len(words) == RELEASE_WORDS and self.events:
            self.seen["release image after events"] += 1
            # a stale entry that sets a state this image uses must be ignored
            live = ~(words[642] | words[643]) & sum(1 << state for state in range(rules.FREE_STATES)
                                                    if any(word >> state & 1 for word in words[512:576]))
            self.seen["stale event on a live state"] += any(live >> (entry & 0xF) & 1 for _, entry in self.events
                                                           if entry & 0x10)
        self.seen["32 events"] += len(events) == rules.EVENTS

        rules.write_image(words, self.out / f"image{self.images}.hex")
        self.lines.append(f"load {self.images}")
        self.images += 1
        if self.model is None:
            self.model = Model(words)
        else:
            self.model.commit(words)
        self.events = events
        self.windowed = windowed
        self.generation()

    def generation(self):
        self.lines.append(f"generation {self.model.generation:08x}")
        self.chain_break()

    def drain(self):
        self.lines.append("drain")
        self.chain_break()

    def restart(self):
        self.drain()
        self.model.link_restart()
        self.generation()

    def reset(self):
        self.lines.append("reset")
        self.model.reset("core")
        self.seen["reset"] += 1
        self.generation()

    def poison(self, context, line):
        self.drain()
        self.lines.append(f"poison {line:03x}")
        self.model.poison(context)
        self.seen["poison"] += 1

    def preload(self, context, line, stale, offset=None, next_event=0, closed=0):
        self.drain()
        positions = sum(1 << bit for bit in range(64) if self.rng.random() < 0.15)
        state = sum(1 << bit for bit in range(32) if self.rng.random() < 0.2)
        if offset is None:
            offset = self.rng.choice([self.rng.randrange(1 << 32), MASK32 - self.rng.randrange(300)])
        generation = self.model.generation
        if stale:
            generation = (generation - 1 - self.rng.randrange(3)) & MASK32
        stored = Context(positions, state, offset, generation, False, next_event, closed)
        self.model.contexts[context] = stored
        self.lines.append(f"preload {line:03x} {positions:016x} {state:08x} {offset:08x} {stored.words()[2]:016x}")
        self.seen["preload"] += 1
        self.seen["window preload"] += bool(self.events)

    def job(self, context, line, payload, flow_start, ecc, dispatch=DISPATCH_ANY):
        if dispatch == DISPATCH_FOLLOW and self.previous != context:
            raise ValueError("a follower must come straight after its flow's previous job")
        if dispatch == DISPATCH_LOAD and (flow_start or self.previous is not None):
            raise ValueError("a job that must load needs a drain before it")
        loads = not flow_start and self.previous != context
        if not loads:
            ecc = ECC_NONE
        corrected = ecc in (ECC_CORRECTED_0, ECC_CORRECTED_1, ECC_BOTH)
        uncorrectable = ecc in (ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH)
        before = self.model.contexts.get(context, Context()).words()[2]
        verdict = self.model.frame(context, payload, flow_start, corrected=corrected, uncorrectable=uncorrectable)
        words = self.model.contexts[context].words()

        # a match that a fresh start would not find at the same offset came from carried state
        if verdict.first_valid and not verdict.status:
            _, _, accepts = self.model.engine.scan(0, self.model.engine.init, payload)
            self.seen["spanning"] += not accepts[verdict.first_offset]
        self.seen["match"] += verdict.first_valid
        for name in ("FLOW_START", "RESTARTED", "CONTEXT_ERROR", "ECC_CORRECTED"):
            self.seen[name] += bool(verdict.status & frames.STATUS_NAMES[name])
        self.seen["follower"] += self.previous == context
        self.seen["long"] += len(payload) > 1024
        if self.events:
            self.window_cases(before, verdict, len(payload), dispatch)

        self.lines.append(
            f"job {verdict.sequence:04x} {context:05x} {line:03x} {int(flow_start)} {ecc} {dispatch} "
            f"{len(payload):03x} {len(self.payload):06x} {verdict.status:02x} {int(verdict.first_valid)} "
            f"{verdict.first_rule:x} {verdict.rule_bitmap:04x} {verdict.first_offset:04x} {verdict.match_count:04x} "
            f"{verdict.flow_offset:08x} {words[0]:016x} {words[1] & MASK32:08x} {words[2]:016x}")
        self.payload += payload
        self.previous = context
        return verdict, words

    def window_cases(self, before, verdict, length, dispatch):
        start = (verdict.flow_offset - length) & MASK32
        inside = sorted(distance for distance in ((position - start) & MASK32 for position, _ in self.events)
                        if distance < length)
        for distance in inside:
            if distance == 0:
                self.seen["event on a first byte"] += 1
                self.seen["first-byte event on a follower"] += dispatch == DISPATCH_FOLLOW
                self.seen["first-byte event on a load"] += dispatch == DISPATCH_LOAD
            elif distance == length - 1:
                self.seen["event on a last byte"] += 1
            else:
                self.seen["event on a middle byte"] += 1
        self.seen["events on consecutive bytes"] += any(b - a == 1 for a, b in zip(inside, inside[1:]))
        if "event above 65,535" in self.seen:
            self.seen["event above 65,535"] += any(position > 0xFFFF and (position - start) & MASK32 < length
                                                  for position, _ in self.events)
        self.seen["window match"] += bool(verdict.rule_bitmap & self.windowed)

        next_event, _ = window_fields(before)
        if 0 < next_event < len(self.events):
            self.seen["flow start inside a window"] += bool(verdict.status & frames.FLOW_START)
            self.seen["context error inside a window"] += bool(verdict.status & frames.CONTEXT_ERROR)

    def finish(self):
        self.drain()
        self.lines.append("end")
        (self.out / "stimulus.txt").write_text("\n".join(self.lines) + "\n")
        (self.out / "payload.hex").write_text("".join(f"{byte:02x}\n" for byte in self.payload) or "00\n")
        missing = [name for name, count in self.seen.items() if count == 0]
        return missing


def generate(out, seed, images, jobs):
    rng = random.Random(f"engine:{seed}")
    out.mkdir(parents=True, exist_ok=True)
    far = seed % 4 == 1
    writer = Writer(out, rng, far)
    line_of = {}
    for image in range(images):
        # one image in each run is random words rather than compiled rules
        if image == images - 1:
            words = random_image(rng)
            make = payload_maker(rng, [])
        else:
            rule_list, words = random_rule_set(rng)
            make = payload_maker(rng, rule_list)
        writer.load(words)

        # a line always belongs to one context, as it does in the cache, and
        # some flows carry over from the previous image
        kept = rng.sample(sorted(line_of), min(len(line_of), rng.randint(0, 3)))
        flows = {context: line_of[context] for context in kept}
        free = sorted(set(range(LINES)) - set(line_of.values()))
        target = rng.randint(3, 10)
        while len(flows) < target:
            context = rng.randrange(frames.CONTEXTS)
            if context not in line_of:
                line_of[context] = flows[context] = free.pop(rng.randrange(len(free)))
        contexts = list(flows)
        poisoned = None

        for _ in range(jobs):
            event = rng.random()
            if event < 0.01:
                writer.restart()
            elif event < 0.02 and poisoned is None:
                writer.reset()
            elif event < 0.04 and poisoned is None:
                poisoned = rng.choice(contexts)
                writer.poison(poisoned, flows[poisoned])
            elif event < 0.06 and poisoned is None:
                context = rng.choice(contexts)
                writer.preload(context, flows[context], rng.random() < 0.3)

            if poisoned is not None:
                context = poisoned
            elif writer.previous is not None and rng.random() < 0.4:
                context = writer.previous
            else:
                context = rng.choice(contexts)
            flow_start = rng.random() < 0.05
            ecc = ECC_NONE
            if rng.random() < 0.12:
                ecc = rng.choice([ECC_CORRECTED_0, ECC_CORRECTED_1, ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH])
            writer.job(context, flows[context], make(random_length(rng)), flow_start, ecc)

            # the poisoned flow's next job must finish before a reset can lose it
            if poisoned is not None:
                writer.drain()
                poisoned = None

    # windows: every flow starts on a context of its own
    def allocate():
        while True:
            context = rng.randrange(frames.CONTEXTS)
            if context not in line_of:
                break
        line_of[context] = rng.choice(sorted(set(range(LINES)) - set(line_of.values())))
        return context, line_of[context]

    for rule_list, words in (dense_rules(rng), random_window_rules(rng), edge_rules(rng)):
        writer.load(words, windowed_mask(rule_list))
        makers = makers_of(rng, rule_list)
        positions = [position for position, _ in writer.events]
        near = [position for position in positions if position < 1000]
        first_byte_pairs(writer, rng, allocate, rule_list, makers, rng.sample(near, min(len(near), 6)))
        window_preloads(writer, rng, allocate, positions)

        length = max(near) + rng.randint(1, 40)
        flows = []
        for _ in range(rng.randint(5, 8)):
            context, line = allocate()
            data = flow_bytes(rng, length, edge_plants(rng, rule_list, makers))
            flows.append(Flow(context, line, data, cut_flow(rng, length, near, short_step(rng)), rng.random() < 0.5))
        play(writer, rng, flows)

        # a restart would keep the long flow from its far events
        if far and any(position > 0xFFFF for position in positions):
            context, line = allocate()
            length = max(positions) + rng.randint(1, 40)
            data = flow_bytes(rng, length, edge_plants(rng, rule_list, makers))
            play(writer, rng, [Flow(context, line, data, cut_flow(rng, length, positions, lambda: rng.randint(1500, 2048)),
                                    True)], disturb=False)

    # a release image straight after the edge rules, with their entries left in the table
    stale = [position for position, _ in writer.events if position < 1000]
    rule_list, words = release_rules()
    writer.load(words[:RELEASE_WORDS])
    makers = makers_of(rng, rule_list)
    flows = []
    for _ in range(6):
        context, line = allocate()
        length = max(stale) + rng.randint(8, 40)
        plants = [(position + 1, b"cdefgh") for position in stale] + [(position - 2, makers[0]()) for position in stale]
        flows.append(Flow(context, line, flow_bytes(rng, length, plants), cut_flow(rng, length, stale, short_step(rng)),
                          rng.random() < 0.5))
    play(writer, rng, flows)
    return writer.finish()


# the same bytes with an event on the first byte of the second job, once
# queued behind the first job and once loaded after a drain
def first_byte_pairs(writer, rng, allocate, rule_list, makers, positions):
    for position in positions:
        plants = []
        for rule, make in zip(rule_list, makers):
            text = make()
            if rule.offset == position:
                plants.append((position, text))
            elif rule.depth is not None and rule.offset + rule.depth == position:
                plants.append((position - len(text) + rng.choice([0, 1]), text))
        data = flow_bytes(rng, position + rng.randint(4, 120), plants)
        results = []
        for dispatch in (DISPATCH_FOLLOW, DISPATCH_LOAD):
            context, line = allocate()
            writer.drain()
            for start in range(0, position, frames.MAX_LENGTH):
                writer.job(context, line, data[start:min(position, start + frames.MAX_LENGTH)], start == 0, ECC_NONE)
            if dispatch == DISPATCH_LOAD:
                writer.drain()
            verdict, words = writer.job(context, line, data[position:], False, ECC_NONE, dispatch)
            results.append((verdict.status, verdict.first_valid, verdict.first_rule, verdict.rule_bitmap,
                            verdict.first_offset, verdict.match_count, verdict.flow_offset, words[:2],
                            words[2] & ~MASK32))
        if results[0] != results[1]:
            raise SystemExit(f"engine_vectors: the model gives a follower and a load different results at {position}")


# stored window fields that the engine has not written: a flow just short of
# an event, the same offset above 2^17, and one about to wrap with no event taken
def window_preloads(writer, rng, allocate, positions):
    for _ in range(3):
        index = rng.randrange(len(positions))
        distance = rng.randint(1, 30)
        closed = rng.randrange(1 << 16)
        for offset, next_event in ((positions[index] - distance, index),
                                   ((rng.randrange(1, 1 << 15) << 17) + positions[index] - distance, index),
                                   (MASK32 + 1 - distance, 0)):
            context, line = allocate()
            writer.preload(context, line, False, offset & MASK32, next_event, closed)
            writer.job(context, line, flow_bytes(rng, distance + rng.randint(1, 60), []), False, ECC_NONE)


def play(writer, rng, flows, disturb=True):
    pending = list(flows)
    while pending:
        flow = next((flow for flow in pending if flow.context == writer.previous), None)
        if flow is None or rng.random() < 0.5:
            flow = rng.choice(pending)
        flow_start, flow.flow_start = flow.flow_start, False
        ecc = ECC_NONE
        event = rng.random() if disturb else 1
        if event < 0.03:
            flow_start = True
        elif event < 0.06:
            writer.poison(flow.context, flow.line)
        elif event < 0.1:
            ecc = rng.choice([ECC_CORRECTED_0, ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH])
        elif event < 0.11:
            writer.restart()
        elif event < 0.12:
            writer.reset()
        writer.job(flow.context, flow.line, flow.next_payload(), flow_start, ecc)
        if event >= 0.03 and event < 0.06:
            writer.drain()
        if not flow.lengths:
            pending.remove(flow)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder, one subfolder a seed")
    parser.add_argument("--images", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=300, help="jobs an image")
    parser.add_argument("seeds", type=int, nargs="+")
    arguments = parser.parse_args()
    failed = False
    for seed in arguments.seeds:
        missing = generate(Path(arguments.out) / f"seed{seed}", seed, arguments.images, arguments.jobs)
        if missing:
            print(f"engine_vectors: seed {seed} lacks {', '.join(missing)}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
