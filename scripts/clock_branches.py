# ----------------------------------------------------------------------------
# clock_branches.py  Clock arrivals by tree branch and parasitics source
# ----------------------------------------------------------------------------
# Run as: python3 scripts/clock_branches.py [--corner C] --source NAME=ODB:PARASITICS ...
# PARASITICS is a SPEF file, "placement" or "global_route". The first source
# is the reference for the stage differences.
import argparse
import collections
import os
import statistics
import subprocess
import sys
import tempfile

CLOCK = "core_clk"
SRAM_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TREE_CELLS = ("sg13g2_buf_", "sg13g2_slgcp", "sg13g2_lgcp")

SESSION = r"""
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_{stdcell_corner}.lib
read_liberty $sram_lib/{sram}_{sram_corner}.lib
read_db {odb}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc {sdc}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
switch {{{parasitics}}} {{
    placement {{ estimate_parasitics -placement }}
    global_route {{
        set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.40
        set_global_routing_layer_adjustment Metal4 0.15
        set_global_routing_layer_adjustment Metal5 0.15
        global_route -congestion_iterations 30 -allow_congestion
        estimate_parasitics -global_routing
    }}
    default {{ read_spef {{{parasitics}}} }}
}}

# Every input pin on the clock nets, from the port down through buffers
# and clock gates
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fp    [open {out} w]
set pending [list [$block findNet {clock}]]
while {{[llength $pending]}} {{
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver -
    foreach iterm [$net getITerms] {{
        if {{[$iterm isOutputSignal]}} {{ set driver [[$iterm getInst] getName] }}
    }}
    foreach iterm [$net getITerms] {{
        if {{[$iterm getIoType] ne "INPUT"}} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]/[[$iterm getMTerm] getName]
        set pin    [get_pins $name]
        lassign [$iterm getAvgXY] found x y
        set kind sink
        if {{[regexp {{^sg13g2_(buf_|slgcp|lgcp)}} $master] && [[$iterm getMTerm] getName] in {{A CLK}}}} {{
            set kind tree
            foreach output [$inst getITerms] {{
                if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{
                    lappend pending [$output getNet]
                }}
            }}
        }}
        puts $fp [format "%s %s %s %s %.2f %.2f %s %s" $kind $name $master $driver \
            [expr {{$x / double($dbu)}}] [expr {{$y / double($dbu)}}] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }}
}}
close $fp
"""


class BranchError(Exception):
    pass


# ============================================================================
# One source, in a session of its own
# ============================================================================
def read_source(name, odb, parasitics, sdc, corner, workdir):
    for path in [odb, sdc] + ([] if parasitics in ("placement", "global_route") else [parasitics]):
        if not os.path.isfile(path):
            raise BranchError(f"{name}: missing input {path}")
    out = os.path.join(workdir, f"{name}.txt")
    script = os.path.join(workdir, f"{name}.tcl")
    with open(script, "w") as handle:
        stdcell_corner, sram_corner = CORNERS[corner]
        handle.write(SESSION.format(sram=SRAM_CELL, stdcell_corner=stdcell_corner, sram_corner=sram_corner, odb=os.path.abspath(odb), sdc=os.path.abspath(sdc),
                                    parasitics=parasitics if parasitics in ("placement", "global_route")
                                    else os.path.abspath(parasitics),
                                    out=out, clock=CLOCK))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                         capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0 or not os.path.isfile(out):
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise BranchError(f"{name}: session failed")
    pins = {}
    with open(out) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 8:
                raise BranchError(f"{name}: cannot parse: {line.strip()}")
            kind, pin, master, driver, x, y, arrival, slew = fields
            try:
                pins[pin] = dict(kind=kind, master=master, driver=driver, x=float(x), y=float(y),
                                 arrival=float(arrival), slew=float(slew))
            except ValueError:
                raise BranchError(f"{name}: no arrival at {pin}: {arrival}")
    sinks = [pin for pin, value in pins.items() if value["kind"] == "sink" and value["master"] != "sg13g2_antennanp"]
    if len(sinks) < 100:
        raise BranchError(f"{name}: only {len(sinks)} {CLOCK} sinks")
    return pins


# ============================================================================
# Tables
# ============================================================================
def level_of(instance):
    for prefix in ("clkroot", "clktrunk", "clkbranch", "clkleaf"):
        if instance.startswith(prefix):
            return prefix
    if instance.startswith("clktree_"):
        return "tree " + instance.split("_")[1]
    return "gate"


def report(sources, corner):
    names = list(sources)
    reference = sources[names[0]]
    tree_input = {pin.rsplit("/", 1)[0]: pin for pin, value in reference.items() if value["kind"] == "tree"}
    sinks = [pin for pin, value in reference.items()
             if value["kind"] == "sink" and value["master"] != "sg13g2_antennanp"]
    for name in names[1:]:
        missing = [pin for pin in sinks if pin not in sources[name]]
        if missing:
            print(f"# {name}: {len(missing)} sinks of {names[0]} missing, first {missing[0]}")
    common = [pin for pin in sinks if all(pin in sources[name] for name in names)]

    def chain(pin):
        path = [pin]
        while reference[path[-1]]["driver"] in tree_input:
            path.append(tree_input[reference[path[-1]]["driver"]])
        return path[::-1]

    print("Sinks of %s at the %s corner" % (CLOCK, corner))
    print()
    print("%-14s %6s %8s %8s %8s %8s" % ("source", "sinks", "mean", "earliest", "latest", "spread"))
    for name in names:
        arrivals = [sources[name][pin]["arrival"] for pin in common]
        print("%-14s %6d %8.3f %8.3f %8.3f %8.3f" % (name, len(arrivals), statistics.mean(arrivals),
                                                    min(arrivals), max(arrivals), max(arrivals) - min(arrivals)))

    print()
    print("SRAM clock pins against the registers' mean arrival (ns)")
    print()
    print("%-34s" % "pin" + "".join(" %14s" % name for name in names))
    macro_pins = sorted(pin for pin in common if reference[pin]["master"] == SRAM_CELL)
    for pin in macro_pins:
        print("%-34s" % pin + "".join(" %14.3f" % sources[name][pin]["arrival"] for name in names))
    registers = [pin for pin in common if reference[pin]["master"] != SRAM_CELL]
    print("%-34s" % "register mean" + "".join(
        " %14.3f" % statistics.mean(sources[name][pin]["arrival"] for pin in registers) for name in names))

    branches = collections.defaultdict(list)
    for pin in common:
        cells = [step.rsplit("/", 1)[0] for step in chain(pin)]
        upper = [cell for cell in cells if cell.startswith("clktree_")]
        key = tuple(upper[1:3]) if len(upper) >= 3 else tuple(upper) or ("-",)
        branches[key].append(pin)
    print()
    print("By branch (mean, earliest and latest arrival in ns; centre in um)")
    print()
    header = "%-42s %6s %6s %6s" % ("branch", "sinks", "x", "y")
    for name in names:
        header += " | %-20s" % name
    print(header)
    for key in sorted(branches):
        pins = branches[key]
        line = "%-42s %6d %6.0f %6.0f" % (" / ".join(cell.replace("_" + CLOCK, "") for cell in key), len(pins),
                                           statistics.mean(reference[pin]["x"] for pin in pins),
                                           statistics.mean(reference[pin]["y"] for pin in pins))
        for name in names:
            arrivals = [sources[name][pin]["arrival"] for pin in pins]
            line += " | %6.3f %6.3f %6.3f" % (statistics.mean(arrivals), min(arrivals), max(arrivals))
        print(line)

    print()
    print("Stage delay by level against %s (driver input to load pin, ns)" % names[0])
    print()
    header = "%-10s %6s %8s" % ("level", "stages", names[0])
    for name in names[1:]:
        header += " | %-26s" % (name + " mean, range")
    print(header)
    stages = collections.defaultdict(list)
    for pin, value in reference.items():
        parent = tree_input.get(value["driver"])
        if parent is None or not all(pin in sources[name] and parent in sources[name] for name in names):
            continue
        delays = [sources[name][pin]["arrival"] - sources[name][parent]["arrival"] for name in names]
        stages[level_of(value["driver"])].append(delays)
    for level in sorted(stages):
        rows = stages[level]
        line = "%-10s %6d %8.3f" % (level, len(rows), statistics.mean(row[0] for row in rows))
        for index in range(1, len(names)):
            differences = [row[index] - row[0] for row in rows]
            line += " | %+7.3f [%+7.3f, %+7.3f]" % (statistics.mean(differences), min(differences), max(differences))
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="append", required=True, help="NAME=ODB:PARASITICS")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "fpc.sdc"))
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    args = parser.parse_args()
    try:
        sources = {}
        with tempfile.TemporaryDirectory() as workdir:
            for text in args.source:
                if "=" not in text or ":" not in text.split("=", 1)[1]:
                    raise BranchError(f"cannot parse source {text}")
                name, rest = text.split("=", 1)
                odb, parasitics = rest.split(":", 1)
                sources[name] = read_source(name, odb, parasitics, args.sdc, args.corner, workdir)
        report(sources, args.corner)
    except BranchError as error:
        print(f"BRANCHES ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
