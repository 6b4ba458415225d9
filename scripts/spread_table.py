#!/usr/bin/env python3
"""Side-by-side clock report figures of the kept layout and its spread builds."""
import sys

RX_DOMAINS = ("correction", "estimator")


def read_report(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spread: cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) >= 8 and fields[1] in ("rx_clk", "tx_clk", "hclk") and fields[7] in ("PASS", "FAIL"):
            rows[fields[0]] = {"low": float(fields[4]), "high": float(fields[5]), "skew": float(fields[6]),
                               "latest": fields[8] if len(fields) > 8 else ""}
    if len(rows) != 4:
        sys.exit(f"spread: {path} has {len(rows)} of the 4 domain rows")
    return rows


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 3) % 2:
        sys.exit("usage: spread_table.py KEPT_AIM SPREAD_LIMIT kept=REPORT NAME=REPORT ...")
    kept_aim = float(sys.argv[1])
    spread_limit = float(sys.argv[2])
    builds = [argument.split("=", 1) for argument in sys.argv[3:]]
    reports = {name: read_report(path) for name, path in builds}
    names = [name for name, _ in builds]

    print("Insertion delay (latest sink) and skew at ss with OCV, in ns")
    print(f"aims: kept layout {kept_aim:.2f} ns, spread builds {spread_limit:.2f} ns, for both rx_clk domains")
    print()
    print(f"{'domain':<11} " + " ".join(f"{name:>17}" for name in names))
    for domain in ("correction", "estimator", "reference", "control"):
        cells = [f"{reports[name][domain]['high']:7.3f} / {reports[name][domain]['skew']:5.3f}" for name in names]
        print(f"{domain:<11} " + " ".join(f"{cell:>17}" for cell in cells))
    print()

    failed = []
    for name in names:
        limit = kept_aim if name == names[0] else spread_limit
        for domain in RX_DOMAINS:
            row = reports[name][domain]
            if row["high"] > limit:
                failed.append(f"{name} {domain} {row['high']:.3f} ns over {limit:.2f} ns ({row['latest']})")
    for line in failed:
        print(f"over: {line}")
    print("spread: FAIL" if failed else "spread: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
