# ----------------------------------------------------------------------------
# mutate.py  Final netlist with a control register not reset
# ----------------------------------------------------------------------------
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="vrd_valid")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    statements = []
    for match in STATEMENT.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        statements.append((match, pins))

    # Walk back from the port through buffers to the register
    net = args.port
    for _ in range(8):
        drivers = [(m, p) for m, p in statements if p.get("X") == net or p.get("Q") == net]
        if len(drivers) != 1:
            sys.exit(f"mutate: {len(drivers)} drivers of net {net}")
        match, pins = drivers[0]
        if "RESET_B" in pins:
            break
        net = pins.get("A")
    else:
        sys.exit(f"mutate: no reset register behind port {args.port}")

    # Reset pin held inactive, so the register starts unknown
    name = match.group(2)
    statement = re.sub(r"\.RESET_B\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)", ".RESET_B(1'b1)", match.group(0), count=1)
    text = text[:match.start()] + statement + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{name} drives {args.port} and is no longer reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
