# ----------------------------------------------------------------------------
# mutate.py  Synthesized netlist with one clock gate bypassed
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", default="fpc.u_sts_in")
    parser.add_argument("--gate", default="u_skid_gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = [m for m in re.finditer(r"^module\s+(\\\S+|\w+).*?^endmodule", text, re.M | re.S)
               if m.group(1).endswith("$" + args.module)]
    if len(modules) != 1:
        sys.exit(f"mutate: {len(modules)} modules for {args.module}")
    module = modules[0]
    body = module.group(0)

    gate = re.search(rf"\s{args.gate}\s*\((.*?)\);", body, re.S)
    if gate is None:
        sys.exit(f"mutate: no clock gate {args.gate} in {args.module}")
    clock = re.search(r"\.clk\(\s*([^()\s]+)\s*\)", gate.group(1)).group(1)
    gated = re.search(r"\.gated_clk\(\s*([^()\s]+)\s*\)", gate.group(1)).group(1)

    # Registers behind the gate take the free-running clock instead
    body, count = re.subn(rf"\.CLK\(\s*{re.escape(gated)}\s*\)", f".CLK({clock})", body)
    if count == 0:
        sys.exit(f"mutate: no register on {gated}")
    with open(args.out, "w") as handle:
        handle.write(text[:module.start()] + body + text[module.end():])
    print(f"{count} registers of {args.module} moved from {gated} to {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
