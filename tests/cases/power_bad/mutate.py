# ----------------------------------------------------------------------------
# mutate.py  Sign-off run folder with one truncated power line
# ----------------------------------------------------------------------------
import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", help="whole sign-off run folder that power_breakdown passes")
    parser.add_argument("bad", help="faulty run folder to write")
    args = parser.parse_args()
    good = Path(args.good)
    bad = Path(args.bad)
    for name in ("report.json", "layout/final.v", "power/instances.tsv"):
        if not (good / name).is_file():
            sys.exit(f"mutate: no file {good / name}")
        (bad / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(good / "report.json", bad / "report.json")
    shutil.copyfile(good / "layout/final.v", bad / "layout/final.v")

    # First scan flip-flop cut inside its internal power
    lines = (good / "power/instances.tsv").read_text().splitlines(keepends=True)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) > 2 and fields[1].startswith("sg13g2_sdf"):
            lines[number - 1] = "\t".join(fields[:2] + [fields[2][:4]]) + "\n"
            break
    else:
        sys.exit("mutate: no scan flip-flop in instances.tsv")
    (bad / "power/instances.tsv").write_text("".join(lines))
    print(f"instances.tsv line {number} cut: {fields[0]}")


main()
