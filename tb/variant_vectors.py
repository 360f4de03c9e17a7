import argparse
import sys
from dataclasses import replace

from kkdpi import rules, vectors

SETTINGS = {"frames": int, "flows": int, "sizes": lambda text: [int(size) for size in text.split(",")]}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the vectors of a scenario with some settings changed.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("scenario")
    parser.add_argument("settings", nargs="+", help="frames=N, flows=N, sizes=N[,N...] or seed=N")
    arguments = parser.parse_args(argv)

    if arguments.scenario not in vectors.SCENARIOS:
        print(f"error: unknown scenario {arguments.scenario}", file=sys.stderr)
        return 1
    changes = {}
    seed = arguments.seed
    for setting in arguments.settings:
        key, _, value = setting.partition("=")
        if key not in SETTINGS and key != "seed" or not value:
            print(f"error: setting {setting!r} is not one of {', '.join(SETTINGS)} or seed", file=sys.stderr)
            return 1
        try:
            if key == "seed":
                seed = int(value)
            else:
                changes[key] = SETTINGS[key](value)
        except ValueError:
            print(f"error: setting {setting!r} has no number", file=sys.stderr)
            return 1
    # a single size is kept as a list, which every scenario accepts
    scenario = replace(vectors.SCENARIOS[arguments.scenario], **changes)

    try:
        images, writer = vectors.generate(arguments.scenario, scenario, seed)
    except (rules.RuleError, vectors.ScenarioError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    vectors.write(arguments.scenario, images, writer, arguments.out)
    print(f"{arguments.scenario} ({' '.join(arguments.settings)}): {len(writer.verdicts)} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
