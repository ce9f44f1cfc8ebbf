# ----------------------------------------------------------------------------
# mutate.py  Parasitics with a resistive SRAM clock pin
# ----------------------------------------------------------------------------
import argparse
import sys


def mutate(path, instance, pin, ohms):
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == instance:
            index = fields[0]
    if index is None:
        sys.exit(f"mutate: {instance} is not in the name map of {path}")

    # Only the wire segment into the pin is raised, so the other loads
    # of the clock net keep their arrival.
    node = f"{index}:{pin}"
    section = None
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*RES" and len(fields) == 4 and node in fields[1:3]:
            lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {ohms:g} "
            changed += 1
    if changed == 0:
        sys.exit(f"mutate: no resistor reaches {node} in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{path}: {changed} resistors into {instance}/{pin} set to {ohms:g} ohm")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", nargs="+", help="rewritten in place")
    parser.add_argument("--pin", default="u_ipt_ram0/u_macro:A_CLK")
    parser.add_argument("--ohms", type=float, default=1e6)
    args = parser.parse_args()

    instance, pin = args.pin.split(":")
    for path in args.spef:
        mutate(path, instance, pin, args.ohms)
    return 0


if __name__ == "__main__":
    sys.exit(main())
