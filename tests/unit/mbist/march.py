# ----------------------------------------------------------------------------
# march.py  March C- reference and fault runs of the memory test
# ----------------------------------------------------------------------------
import argparse
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field

WORDS       = 256
BITS        = 32
MASK        = (1 << BITS) - 1
BACKGROUNDS = [0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF]
MARCH       = [("up", "w0"), ("up", "r0w1"), ("up", "r1w0"), ("down", "r0w1"), ("down", "r1w0"), ("up", "r0")]
MACROS      = ["ipt_ram0", "ipt_ram1", "sts_ram0", "sts_ram1"]
TIMEOUT_S   = 120
MAX_NOTES   = 8

BELOW_REASON = ("Linked inversions with both aggressors below the victim. Both flip before the victim is "
                "read in elements 1 and 2, and after it is rewritten in elements 3 and 4, so the two "
                "inversions cancel between reads. In element 0 the victim is written after both.")
ABOVE_REASON = ("Linked inversions with both aggressors above the victim on one bit position. The two bits "
                "flip together in every element and on every background change, so the inversions cancel "
                "between reads.")
KNOWN_MISSES = {"cfin x2 below": BELOW_REASON, "cfin x2 above, one bit": ABOVE_REASON}


# ============================================================================
# Faults
# ============================================================================

@dataclass
class Fault:
    macro: str
    kind: str
    word_a: int
    bit_a: int = 0
    word_b: int = 0
    bit_b: int = 0
    trigger: int = 0
    value: int = 0

    def spec(self):
        if self.kind in ("sa0", "sa1", "tfu", "tfd"):
            numbers = [self.word_a, self.bit_a]
        elif self.kind == "af":
            numbers = [self.word_a, self.word_b]
        elif self.kind == "cfin":
            numbers = [self.word_a, self.bit_a, self.word_b, self.bit_b]
        else:
            numbers = [self.word_a, self.bit_a, self.word_b, self.bit_b, self.trigger, self.value]
        return ",".join([self.macro, self.kind] + [str(number) for number in numbers])


def cell_value(kind):
    return {"sa0": 0, "sa1": 1, "tfu": 1, "tfd": 0}[kind]


# ============================================================================
# Reference memory
# ============================================================================
# Each word is a value and a mask of known bits. An unknown aggressor neither
# flips nor holds its victim. Words start unknown under Icarus and at zero
# under Verilator, as the model's array does.

class Memory:
    start_known = 0

    def __init__(self, faults):
        self.value = [0] * WORDS
        self.known = [self.start_known] * WORDS
        self.faults = faults

    def bit(self, word, index):
        if not (self.known[word] >> index) & 1:
            return None
        return (self.value[word] >> index) & 1

    def set_bit(self, word, index, value):
        self.value[word] = (self.value[word] & ~(1 << index)) | (value << index)
        self.known[word] |= 1 << index

    def decode(self, address):
        target = address
        for fault in self.faults:
            if fault.kind == "af" and address == fault.word_a:
                target = fault.word_b
        return target

    def sense(self, address):
        value = self.value[address]
        known = self.known[address]
        for fault in self.faults:
            if fault.kind in ("sa0", "sa1") and address == fault.word_a:
                value = (value & ~(1 << fault.bit_a)) | (fault.value << fault.bit_a)
                known |= 1 << fault.bit_a
            if fault.kind == "cfst" and address == fault.word_b and self.bit(fault.word_a, fault.bit_a) == fault.trigger:
                value = (value & ~(1 << fault.bit_b)) | (fault.value << fault.bit_b)
                known |= 1 << fault.bit_b
        return value, known

    def store(self, address, data):
        old_value = self.value[address]
        old_known = self.known[address]
        word = data

        # Cell faults
        for fault in self.faults:
            if address != fault.word_a:
                continue
            index = fault.bit_a
            if fault.kind in ("tfu", "tfd"):
                old_bit = (old_value >> index) & 1 if (old_known >> index) & 1 else None
                if old_bit == 1 - fault.value and (word >> index) & 1 == fault.value:
                    word ^= 1 << index
            if fault.kind in ("sa0", "sa1"):
                word = (word & ~(1 << index)) | (fault.value << index)
        self.value[address] = word
        self.known[address] = MASK

        # Couplings
        for fault in self.faults:
            index = fault.bit_a
            old_bit = (old_value >> index) & 1 if (old_known >> index) & 1 else None
            new_bit = (word >> index) & 1
            rose = old_bit == 0 and new_bit == 1
            fell = old_bit == 1 and new_bit == 0
            if address == fault.word_a and (rose or fell):
                if fault.kind == "cfin":
                    victim = self.bit(fault.word_b, fault.bit_b)
                    if victim is not None:
                        self.set_bit(fault.word_b, fault.bit_b, 1 - victim)
                if fault.kind == "cfid" and int(rose) == fault.trigger:
                    self.set_bit(fault.word_b, fault.bit_b, fault.value)
            if fault.kind == "cfst" and address == fault.word_b and self.bit(fault.word_a, fault.bit_a) == fault.trigger:
                self.set_bit(fault.word_b, fault.bit_b, fault.value)

    def write(self, address, data):
        self.store(self.decode(address), data)

    def read(self, address):
        return self.sense(self.decode(address))


# ============================================================================
# March C- over six backgrounds
# ============================================================================

def operations():
    for background, pattern in enumerate(BACKGROUNDS):
        for element, (order, steps) in enumerate(MARCH):
            addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
            for address in addresses:
                for position in range(0, len(steps), 2):
                    operation = steps[position]
                    data = pattern ^ (MASK if steps[position + 1] == "1" else 0)
                    yield background, element, address, operation, data


def record_word(address, bit, background, element):
    return (element << 16) | (background << 13) | (bit << 8) | address


def first_fail(faults):
    memory = Memory(faults)
    for background, element, address, operation, data in operations():
        if operation == "w":
            memory.write(address, data)
            continue
        value, known = memory.read(address)
        if known != MASK:
            raise RuntimeError(f"unknown bits {known ^ MASK:08x} read at word {address}")
        difference = value ^ data
        if difference:
            lowest = (difference & -difference).bit_length() - 1
            return record_word(address, lowest, background, element)
    return None


def miss_trace(faults):
    """Count how often the faulty words leave the fault-free contents."""
    memory = Memory(faults)
    clean = Memory([])
    words = sorted({fault.word_a for fault in faults} | {fault.word_b for fault in faults})
    apart = set()
    excitations = 0
    for _, _, address, operation, data in operations():
        if operation == "w":
            memory.write(address, data)
            clean.write(address, data)
        for word in words:
            value, known = memory.read(word)
            clean_value = clean.value[word]
            differs = clean.known[word] == MASK and known == MASK and value != clean_value
            if differs and word not in apart:
                excitations += 1
            if differs:
                apart.add(word)
            else:
                apart.discard(word)
    if excitations == 0:
        return "The faulty words never differ from fault-free ones."
    return f"The faulty words differ from fault-free ones {excitations} times, each undone before a read."


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Case:
    name: str
    label: str
    faults: list
    tests: int = 1
    first_only: bool = False
    expected: list = field(default_factory=list)
    reason: str = ""


def pick_word(rng):
    return rng.choice([0, WORDS - 1]) if rng.random() < 0.2 else rng.randrange(WORDS)


def pick_bit(rng):
    return rng.choice([0, BITS - 1]) if rng.random() < 0.2 else rng.randrange(BITS)


def word_pair(rng, place):
    """Aggressor and victim words, the aggressor below, above or in the victim word."""
    if place == "within":
        word = pick_word(rng)
        return word, word
    low, high = rng.sample(range(WORDS), 2) if rng.random() >= 0.2 else (0, WORDS - 1)
    low, high = min(low, high), max(low, high)
    return (low, high) if place == "below" else (high, low)


def coupling(rng, macro, kind, place, trigger=0, value=0):
    word_a, word_b = word_pair(rng, place)
    bit_a = pick_bit(rng)
    bit_b = pick_bit(rng)
    while word_a == word_b and bit_a == bit_b:
        bit_b = rng.randrange(BITS)
    return Fault(macro, kind, word_a, bit_a, word_b, bit_b, trigger, value)


def single_fault(rng, macro, variant):
    kind, *options = variant
    if kind in ("sa0", "sa1", "tfu", "tfd"):
        return Fault(macro, kind, pick_word(rng), pick_bit(rng), value=cell_value(kind))
    if kind == "af":
        word_a, word_b = word_pair(rng, options[0])
        return Fault(macro, kind, word_a, word_b=word_b)
    if kind == "cfin":
        return coupling(rng, macro, kind, options[0])
    return coupling(rng, macro, kind, options[2], options[0], options[1])


def variant_label(variant):
    kind, *options = variant
    if kind in ("sa0", "sa1", "tfu", "tfd"):
        return kind
    if kind == "af":
        return f"af {'A<B' if options[0] == 'below' else 'A>B'}"
    if kind == "cfin":
        return f"cfin {options[0]}"
    if kind == "cfid":
        return f"cfid <{'up' if options[0] else 'down'};{options[1]}> {options[2]}"
    return f"cfst <{options[0]};{options[1]}> {options[2]}"


def variants():
    result = [("sa0",), ("sa1",), ("tfu",), ("tfd",), ("af", "below"), ("af", "above")]
    places = ["below", "above", "within"]
    result += [("cfin", place) for place in places]
    for kind in ("cfid", "cfst"):
        for trigger in (1, 0) if kind == "cfid" else (0, 1):
            for value in (0, 1):
                result += [(kind, trigger, value, place) for place in places]
    return result


def linked_inversions(rng, macro, place, shared_bit):
    victim = rng.randrange(2, WORDS - 2)
    if place == "below":
        first, second = sorted(rng.sample(range(victim), 2))
    else:
        first, second = sorted(rng.sample(range(victim + 1, WORDS), 2))
    bit_b = pick_bit(rng)
    bit_first, bit_second = rng.sample(range(BITS), 2)
    if shared_bit:
        bit_second = bit_first
    return [Fault(macro, "cfin", first, bit_first, victim, bit_b),
            Fault(macro, "cfin", second, bit_second, victim, bit_b)]


def build_cases(seed, positions):
    rng = random.Random(seed)
    cases = []
    for variant in variants():
        label = variant_label(variant)
        for macro in MACROS:
            for position in range(positions):
                fault = single_fault(rng, macro, variant)
                name = "_".join(str(option) for option in variant)
                cases.append(Case(f"{name}_{macro}_{position}", label, [fault]))

    linked = [("below", False, "cfin x2 below"), ("above", True, "cfin x2 above, one bit"),
              ("above", False, "cfin x2 above, two bits")]
    for macro in MACROS:
        for place, shared_bit, label in linked:
            name = f"cfin_x2_{place}_{'one_bit' if shared_bit else 'two_bits'}_{macro}"
            cases.append(Case(name, label, linked_inversions(rng, macro, place, shared_bit)))

    for index in range(2):
        cases.append(Case(f"fault_free_{index}", "fault-free", []))

    every = variants()
    pair = rng.sample(MACROS, 2)
    cases.append(Case("two_macros", "two macros", [single_fault(rng, macro, rng.choice(every)) for macro in pair]))

    macro = rng.choice(MACROS)
    cases.append(Case("restart", "restart, faults in test 0 only",
                      [single_fault(rng, macro, ("cfid", 1, 1, "within"))], tests=2, first_only=True))
    return cases


def expect(case):
    """Flag and record of every macro for each test of the case."""
    expected = []
    for test in range(case.tests):
        macros = []
        for macro in MACROS:
            faults = [fault for fault in case.faults if fault.macro == macro]
            live = faults if test == 0 or not case.first_only else []
            macros.append(first_fail(live) if live else None)
        expected.append(macros)
    case.expected = expected


# ============================================================================
# Simulation
# ============================================================================

RESULT = re.compile(r"^MBIST RESULT test=(\d+) fail=([01]{4}) " +
                    " ".join(f"record{index}=([0-9a-f]{{5}})" for index in range(len(MACROS))))
TROUBLE = re.compile(r"ERROR|FATAL|%Error|%Fatal|[Ee]rror:")


def plusargs(case):
    arguments = [f"+mem_fault_{slot}={fault.spec()}" for slot, fault in enumerate(case.faults)]
    arguments.append(f"+tests={case.tests}")
    if case.first_only:
        arguments.append("+mem_fault_first")
    return arguments


def simulate(case, simulator, work):
    command = simulator + plusargs(case)
    log = f"{work}/{case.name}.log"
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        text = run.stdout + run.stderr
        status = run.returncode
    except subprocess.TimeoutExpired:
        text = "time-out\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + text)
    return status, text, log


@dataclass
class Outcome:
    case: Case
    error: bool = False
    mismatch: bool = False
    missed: bool = False
    notes: list = field(default_factory=list)


def judge(case, status, text, log):
    outcome = Outcome(case)
    notes = outcome.notes
    lines = text.splitlines()

    # Run health
    if status != 0:
        notes.append(f"simulator exit status {status}")
    for line in lines:
        if TROUBLE.search(line) and not line.startswith("MBIST DONE"):
            notes.append(line.strip())
    if "MBIST DONE errors=0" not in lines:
        notes.append("no clean MBIST DONE line")
    injected = [line for line in lines if line.startswith("SRAM FAULT ")]
    for fault in case.faults:
        wanted = f"SRAM FAULT tb_mbist.u_{fault.macro}.u_macro {fault.spec()}"
        if wanted not in injected:
            notes.append(f"model did not take {fault.spec()}")
    if len(injected) != len(case.faults):
        notes.append(f"{len(injected)} faults injected, {len(case.faults)} given")
    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = (match.group(2)[::-1], [int(word, 16) for word in match.groups()[2:]])
    if sorted(results) != list(range(case.tests)):
        notes.append(f"{len(results)} results for {case.tests} tests")
    outcome.error = bool(notes)

    # Flags and records
    for test, macros in enumerate(case.expected):
        if test not in results:
            continue
        flags, records = results[test]
        for index, macro in enumerate(MACROS):
            expected = macros[index]
            actual = records[index] if flags[index] == "1" else None
            if flags[index] == "0" and records[index] != 0:
                notes.append(f"test {test} {macro} record {records[index]:05x} without a fail flag")
                outcome.mismatch = True
            if expected != actual:
                shown = "none" if expected is None else f"{expected:05x}"
                found = "none" if actual is None else f"{actual:05x}"
                notes.append(f"test {test} {macro} record {found}, reference {shown}")
                outcome.mismatch = True
            faulty = any(fault.macro == macro for fault in case.faults) and (test == 0 or not case.first_only)
            if faulty and expected is None:
                outcome.missed = True
    if outcome.error or outcome.mismatch:
        notes.append(f"log {log}")
    return outcome


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="March C- fault runs of the memory test")
    parser.add_argument("--bench", required=True, help="compiled bench")
    parser.add_argument("--engine", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--positions", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.engine == "verilator":
        Memory.start_known = MASK
        simulator = [args.bench]
    else:
        simulator = ["vvp", "-n", args.bench]

    cases = build_cases(args.seed, args.positions)
    for case in cases:
        expect(case)
        missing = [fault for fault in case.faults if case.expected[0][MACROS.index(fault.macro)] is None]
        if missing:
            case.reason = f"{KNOWN_MISSES.get(case.label, '')} {miss_trace(missing)}".strip()

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda case: (case, *simulate(case, simulator, args.work)), cases))
    outcomes = [judge(*run) for run in runs]

    # Details
    for outcome in outcomes:
        specs = " ".join(fault.spec() for fault in outcome.case.faults) or "no faults"
        if outcome.error or outcome.mismatch:
            print(f"FAIL {outcome.case.name} ({specs})")
            for note in outcome.notes[:MAX_NOTES]:
                print(f"    {note}")
        elif outcome.missed:
            print(f"MISSED {outcome.case.name} ({specs})")
            print(f"    {outcome.case.reason}")

    # Summary
    columns = ["runs", "detected", "missed", "mismatches", "errors"]
    rows = {}
    for outcome in outcomes:
        row = rows.setdefault(outcome.case.label, dict.fromkeys(columns, 0))
        passed = not (outcome.error or outcome.mismatch)
        row["runs"] += 1
        row["detected"] += passed and not outcome.missed and bool(outcome.case.faults)
        row["missed"] += passed and outcome.missed
        row["mismatches"] += outcome.mismatch
        row["errors"] += outcome.error
    rows["total"] = {column: sum(row[column] for row in rows.values()) for column in columns}
    print()
    print(f"{'class':32s}" + "".join(f"{column:>12s}" for column in columns))
    for label, row in rows.items():
        print(f"{label:32s}" + "".join(f"{row[column]:12d}" for column in columns))
    print()
    total = rows["total"]
    if total["mismatches"] or total["errors"]:
        print(f"FAIL memory test: {total['mismatches']} runs with record mismatches, {total['errors']} runs with "
              f"errors, seed {args.seed}")
        return 1
    print(f"PASS memory test: {total['runs']} runs, {total['missed']} missed as listed, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
