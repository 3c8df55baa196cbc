import argparse
import hashlib
import json
import os
import shutil
import sys

COPIED = {
    "ir": ["VDD.log", "VSS.log", "VDD.voltage.csv", "VSS.voltage.csv"],
    "power": ["instances.tsv"],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off's output folder, build/signoff/NAME")
    parser.add_argument("--odb", required=True, help="the final database that the run must have read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_file = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_file):
        sys.exit(f"no {report_file}: run the level's sign-off step first")
    report = json.load(open(report_file))

    # a report of another layout is never handed off
    read = report.get("inputs", {}).get(args.odb)
    if read is None:
        sys.exit(f"{report_file} does not list {args.odb} among its inputs")
    if read != sha256(args.odb):
        sys.exit(f"{report_file} was made from another {args.odb}: run the level's sign-off step again")

    checks = report.get("checks", {})
    missing = [name for name in ("power", "ir") if name not in checks]
    if missing:
        sys.exit(f"{report_file} has no {' or '.join(missing)} check")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder, names in COPIED.items():
        for name in names:
            source = os.path.join(args.run, folder, name)
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                sys.exit(f"sign-off left no {source}")
            shutil.copy2(source, os.path.join(args.out, name))

    lines = [
        f"copied by scripts/handoff_reports.py from {report_file}",
        f"run {report.get('name')} of {report.get('top')}, verdict {report.get('verdict')}, signoff {report.get('version')}",
        f"{args.odb} sha256 {read}",
    ]
    for name in ("power", "ir"):
        check = checks[name]
        lines.append("")
        lines.append(f"{name}: {check.get('status')}")
        for item in check.get("items", []):
            lines.append(f"  {item.get('status')} {item.get('name')}: {item.get('text')}")
        for figure, entry in check.get("figures", {}).items():
            lines.append(f"  {figure} = {entry.get('value'):.4f}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: power {checks['power'].get('status')}, ir {checks['ir'].get('status')}")


if __name__ == "__main__":
    main()
