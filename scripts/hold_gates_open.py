import argparse
import re
import sys

# the test enable of a gate cell, from its instance name up to the end of its connections
GATE_CELL = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+\s|\S+)\s*\([^;]*?\.SCE\()([^)]*)(\))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", type=int, required=True, help="number of gate cells the netlist must hold")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    tied = []

    def tie(match):
        tied.append((match.group(2).strip(), match.group(3).strip()))
        return match.group(1) + "1'b1" + match.group(4)

    text = GATE_CELL.sub(tie, text)
    for instance, net in tied:
        print(f"hold gates open: {instance} SCE tied high, was {net}")
    if len(tied) != args.gates:
        print(f"hold gates open: {len(tied)} gate cells found, {args.gates} expected")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
