# Command line

import argparse
import os
import sys

from . import checker, compare, formats, generator, reference


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m gmd_model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gen", help="generate a session folder")
    command.add_argument("name")
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int)
    command.add_argument("--no-predict", action="store_true")

    command = commands.add_parser("predict", help="write expected/ for a session folder")
    command.add_argument("directory")

    command = commands.add_parser("compare", help="compare captured/ with expected/")
    command.add_argument("directory")

    command = commands.add_parser("check", help="check the invariants on captured/")
    command.add_argument("directory")

    command = commands.add_parser("list", help="list the predefined sessions")
    command.add_argument("--ci", action="store_true")

    command = commands.add_parser("mock", help="write captured/ from expected/, optionally faulty")
    command.add_argument("directory")
    command.add_argument("--fault", choices=sorted(compare.MOCK_FAULTS))

    commands.add_parser("regs", help="print the counter names and addresses")

    arguments = parser.parse_args(argv)
    try:
        if arguments.command == "gen":
            generator.generate(arguments.name, arguments.out, arguments.seed)
            if not arguments.no_predict:
                prediction = reference.predict(arguments.out)
                if prediction.violations:
                    return 1
            return 0
        if arguments.command == "predict":
            prediction = reference.predict(arguments.directory)
            return 1 if prediction.violations else 0
        if arguments.command in ("compare", "check"):
            # refuse to judge a capture with a file missing
            for name in [f"shard{shard}.frames" for shard in range(4)] + ["counters.txt"]:
                path = os.path.join(arguments.directory, "captured", name)
                if not os.path.exists(path):
                    raise FileNotFoundError(f"{path} is missing")
        if arguments.command == "compare":
            return compare.main(arguments.directory)
        if arguments.command == "check":
            return checker.main(arguments.directory)
        if arguments.command == "mock":
            compare.mock_capture(arguments.directory, arguments.fault)
            return 0
        if arguments.command == "list":
            for definition in generator.list_definitions(arguments.ci):
                flag = "ci" if definition["ci"] else "long"
                print(f"{definition['name']:16} {flag:5} {definition['description']}")
            return 0
        if arguments.command == "regs":
            for name, (address, domain) in sorted(formats.COUNTERS.items(),
                                                  key=lambda item: item[1][0]):
                print(f"{name:22} {address:04x} {domain}")
            return 0
    except (OSError, ValueError, RuntimeError) as error:
        print(f"{arguments.command}: error: {error}", file=sys.stderr)
        return 2
    return 2


if __name__ == "__main__":
    sys.exit(main())
