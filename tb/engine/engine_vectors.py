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

LITERALS = b"abcxyz019 ./-:%\x00\x7f\x80\xfe\xff"
CLASSES = ["[a-f]", "[^a-z]", "[0-9a-f]", "[\\x80-\\xff]", "[xyz]", "[^\\x00]", ".", "\\d", "\\w", "\\s", "\\W",
           "[ab\\]]", "[-a]"]
QUANTIFIERS = ["*", "+", "?", "{2}", "{1,3}", "{2,}", "{,2}", "{3,5}"]

# ecc flags of a load, as the testbench applies them to the two read beats
ECC_NONE, ECC_CORRECTED_0, ECC_CORRECTED_1, ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH = range(6)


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
    _, _, accepts = Model(words).engine.scan(0, words[643], text)
    return sum(1 for accept in accepts if accept) > 20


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
    words += [0] * (rules.IMAGE_WORDS - len(words))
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


class Writer:
    def __init__(self, out, rng):
        self.out = out
        self.rng = rng
        self.lines = []
        self.payload = bytearray()
        self.images = 0
        self.model = None
        self.previous = None
        self.seen = {name: 0 for name in ("match", "spanning", "FLOW_START", "RESTARTED", "CONTEXT_ERROR",
                                          "ECC_CORRECTED", "follower", "reset", "poison", "preload", "long")}

    def chain_break(self):
        self.previous = None

    def load(self, words):
        rules.write_image(words, self.out / f"image{self.images}.hex")
        self.lines.append(f"load {self.images}")
        self.images += 1
        if self.model is None:
            self.model = Model(words)
        else:
            self.model.commit(words)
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

    def preload(self, context, line, stale):
        self.drain()
        positions = sum(1 << bit for bit in range(64) if self.rng.random() < 0.15)
        state = sum(1 << bit for bit in range(32) if self.rng.random() < 0.2)
        offset = self.rng.choice([self.rng.randrange(1 << 32), MASK32 - self.rng.randrange(300)])
        generation = self.model.generation
        if stale:
            generation = (generation - 1 - self.rng.randrange(3)) & MASK32
        self.model.contexts[context] = Context(positions, state, offset, generation, False)
        self.lines.append(f"preload {line:03x} {positions:016x} {state:08x} {offset:08x} {generation:08x}")
        self.seen["preload"] += 1

    def job(self, context, line, payload, flow_start, ecc):
        loads = not flow_start and self.previous != context
        if not loads:
            ecc = ECC_NONE
        corrected = ecc in (ECC_CORRECTED_0, ECC_CORRECTED_1, ECC_BOTH)
        uncorrectable = ecc in (ECC_UNCORRECTABLE_0, ECC_UNCORRECTABLE_1, ECC_BOTH)
        verdict = self.model.frame(context, payload, flow_start, corrected=corrected, uncorrectable=uncorrectable)
        stored = self.model.contexts[context]

        # a match that a fresh start would not find at the same offset came from carried state
        if verdict.first_valid and not verdict.status:
            _, _, accepts = self.model.engine.scan(0, self.model.engine.init, payload)
            self.seen["spanning"] += not accepts[verdict.first_offset]
        self.seen["match"] += verdict.first_valid
        for name in ("FLOW_START", "RESTARTED", "CONTEXT_ERROR", "ECC_CORRECTED"):
            self.seen[name] += bool(verdict.status & frames.STATUS_NAMES[name])
        self.seen["follower"] += self.previous == context
        self.seen["long"] += len(payload) > 1024

        self.lines.append(
            f"job {verdict.sequence:04x} {context:05x} {line:03x} {int(flow_start)} {ecc} {len(payload):03x} "
            f"{len(self.payload):06x} {verdict.status:02x} {int(verdict.first_valid)} {verdict.first_rule:x} "
            f"{verdict.rule_bitmap:04x} {verdict.first_offset:04x} {verdict.match_count:04x} "
            f"{verdict.flow_offset:08x} {stored.positions:016x} {stored.state:08x} {stored.generation:08x}")
        self.payload += payload
        self.previous = context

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
    writer = Writer(out, rng)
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
    return writer.finish()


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
