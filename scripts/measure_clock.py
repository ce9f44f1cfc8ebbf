# ----------------------------------------------------------------------------
# measure_clock.py  Clock skew, insertion delay and hold-cell share
# ----------------------------------------------------------------------------
# Run as: openroad -python scripts/measure_clock.py --odb build/fpc/4_cts.odb
import argparse
import os
import re
import subprocess
import sys

SKEW_LIMIT_NS = 0.6
HOLD_SHARE_LIMIT_PCT = 8.0
CLOCK = "core_clk"
HOLD_NAME = re.compile(r"^hold(\d+|_macro_\d+)$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SRAM_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LIBERTY = {
    "slow": ["lib/sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM_CELL}_slow_1p08V_125C.lib"],
    "fast": ["lib/sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM_CELL}_fast_1p32V_m55C.lib"],
}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class MeasureError(Exception):
    pass


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise MeasureError(f"environment variable {name} is not set")
    return value


# ============================================================================
# One corner, in a session of its own
# ============================================================================
def corner_arrivals(args):
    from openroad import Design, Tech

    platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")
    sram_lib = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    stdcell_lib, macro_lib = LIBERTY[args.corner]
    libraries = [os.path.join(platform, stdcell_lib), os.path.join(sram_lib, macro_lib)]
    spef = args.spef.replace("{corner}", args.corner) if args.spef else None
    for path in libraries + [args.odb, args.sdc] + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise MeasureError(f"missing input {path}")

    tech = Tech()
    for path in libraries:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    def tcl(command):
        return design.evalTclString(command)

    tcl("set ::env(SIGNOFF_MODE) func")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {args.sdc}")
    tcl(f"source {os.path.join(platform, 'setRC.tcl')}")
    if spef:
        tcl(f"read_spef {spef}")
    else:
        tcl("estimate_parasitics -placement")

    # Every core_clk register clock pin, and the SRAM clock pins, which
    # the timer may not count as registers.
    tcl(f"set sinks [all_registers -clock {CLOCK} -clock_pins]")
    macro_pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getNet() is None:
                continue
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            clocked = tcl(f"""
                set pin [get_pins -quiet {{{name}}}]
                set found 0
                foreach clock [get_property $pin clocks] {{
                    if {{[get_name $clock] eq "{CLOCK}"}} {{ set found 1 }}
                }}
                if {{$found && [lsearch -exact $sinks $pin] < 0}} {{ lappend sinks $pin }}
                set found""")
            if clocked.strip() == "1":
                macro_pins += 1
    if macro_pins != 8:
        raise MeasureError(f"{macro_pins} SRAM pins carry {CLOCK}, expected 8 (A_CLK and A_BIST_CLK)")
    count = int(tcl("llength $sinks"))
    if count < 100:
        raise MeasureError(f"only {count} {CLOCK} sinks found")

    # A sink driven straight from the clock port means there is no tree.
    port_net = block.findNet(CLOCK)
    if port_net is None:
        raise MeasureError(f"no net {CLOCK}")
    direct = [iterm for iterm in port_net.getITerms() if iterm.getIoType() == "INPUT"]
    if len(direct) > 8:
        raise MeasureError(f"{len(direct)} loads hang directly on {CLOCK}: no clock tree")

    print(tcl("""
        set lines {}
        foreach pin $sinks {
            lappend lines "SINK [get_full_name $pin] [get_property $pin arrival_max_rise]"
        }
        foreach pin [all_registers -clock pclk -clock_pins] {
            lappend lines "PCLK [get_full_name $pin] [get_property $pin arrival_max_rise]"
        }
        join $lines \\n"""))


# ============================================================================
# Both corners and the hold cells
# ============================================================================
def measure(args):
    import odb

    if not os.path.isfile(args.odb):
        raise MeasureError(f"missing input {args.odb}")
    results = {}
    latency = {}
    for corner in ("slow", "fast"):
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--corner", corner, "--odb", args.odb, "--sdc", args.sdc]
        if args.spef:
            command += ["--spef", args.spef]
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        if run.returncode != 0:
            sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
            raise MeasureError(f"{corner} corner session failed")
        arrivals = {}
        pclk_arrivals = {}
        for line in run.stdout.splitlines():
            if not line.startswith(("SINK ", "PCLK ")):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise MeasureError(f"cannot parse: {line}")
            target = arrivals if fields[0] == "SINK" else pclk_arrivals
            try:
                target[fields[1]] = float(fields[2])
            except ValueError:
                raise MeasureError(f"no arrival at {fields[1]}: {fields[2]}")
        if not arrivals or not pclk_arrivals:
            raise MeasureError(f"{corner} corner gave no sink arrivals")
        for clock, found in ((CLOCK, arrivals), ("pclk", pclk_arrivals)):
            values = sorted(found.values())
            latency[corner, clock] = (values[0], sum(values) / len(values), values[-1])
        if max(arrivals.values()) <= 0.0:
            raise MeasureError(f"{corner} corner: all arrivals are zero, no propagated tree")
        latest = max(arrivals, key=arrivals.get)
        earliest = min(arrivals, key=arrivals.get)
        results[corner] = (arrivals[latest] - arrivals[earliest], latest, earliest, len(arrivals))

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        raise MeasureError(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / float(units * units)
        cell_area += area
        if HOLD_NAME.match(inst.getName().split("/")[-1]):
            hold_area += area
            hold_count += 1
    if cell_area <= 0.0:
        raise MeasureError("no standard cells in the database")
    share = 100.0 * hold_area / cell_area

    for corner in ("slow", "fast"):
        skew, latest, earliest, count = results[corner]
        print(f"# {corner}: {count} sinks, latest {latest}, earliest {earliest}")
        print(f"FIGURE core_skew_{corner}_ns {skew:.3f}")
    # Insertion delay from the clock port, with the port's driving cell
    for corner in ("slow", "fast"):
        for clock in (CLOCK, "pclk"):
            least, mean, most = latency[corner, clock]
            print(f"FIGURE {clock}_latency_{corner}_ns {mean:.3f}  (min {least:.3f}, max {most:.3f})")
    print(f"# {hold_count} hold cells, {hold_area:.1f} of {cell_area:.1f} um2")
    print(f"FIGURE hold_cell_share_pct {share:.2f}")

    misses = [f"core_skew_{corner}_ns" for corner in ("slow", "fast") if results[corner][0] > SKEW_LIMIT_NS]
    if share > HOLD_SHARE_LIMIT_PCT:
        misses.append("hold_cell_share_pct")
    if misses:
        print("MEASURE FAIL " + " ".join(misses))
        return 1
    print("MEASURE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "fpc.sdc"))
    parser.add_argument("--spef", help="SPEF path, {corner} standing for slow or fast")
    parser.add_argument("--corner", choices=sorted(LIBERTY))
    args = parser.parse_args()
    try:
        if args.corner:
            corner_arrivals(args)
            return 0
        return measure(args)
    except MeasureError as error:
        print(f"MEASURE ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
