#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

# Checks that use each kind of view; link-* runs at the cluster with the
# partition's LEF and models.
CHECKS = {
    "gds": ["lef-gds"],
    "lef": ["lef-gds", "liberty", "link-func", "link-shift"],
    "lib": ["liberty", "link-{mode}"],
    "v": ["sdc-func", "sdc-shift", "spef-slow", "spef-fast", "liberty", "netlists"],
    "pg.v": ["netlists"],
    "spef": ["spef-{corner}"],
    "sdc": ["sdc-{mode}", "link-{mode}"],
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def git(project, *words):
    return subprocess.run(["git", "-C", str(project), *words], capture_output=True, text=True).stdout.strip()


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--layout-build", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    handoff = Path(args.dir)
    layouts = Path(args.layout_build).resolve()
    project = Path(args.project).resolve()

    head = git(project, "rev-parse", "HEAD")
    modified = git(project, "status", "--porcelain", "--untracked-files=no")
    layout_commit = layouts / "COMMIT"
    if layouts == (project / "build").resolve():
        layout_source = f"this checkout's build, commit {head}{' with local changes' if modified else ''}"
    elif layout_commit.is_file():
        layout_source = f"{layouts}, commit {layout_commit.read_text().strip()} (from its COMMIT file)"
    else:
        layout_source = f"{layouts}, commit not recorded"

    results = {}
    for level in args.levels:
        for result in (handoff / level / "checks").glob("*.result"):
            results[(level, result.stem)] = result.read_text().strip()

    rows = []
    failed = 0
    for level in args.levels:
        folder = handoff / level
        database = layouts / level / "orfs/results/asap7" / level / "base/6_final.odb"
        if not database.is_file():
            sys.exit(f"no final database {database}")
        for path in sorted(path for path in folder.rglob("*") if path.is_file()):
            relative = path.relative_to(handoff)
            if {"work", "checks"} & set(relative.parts):
                continue
            kind = "pg.v" if path.name.endswith("_pg.v") else path.suffix.lstrip(".")
            if kind not in CHECKS:
                continue
            mode = path.parent.name if kind == "lib" else path.stem.rsplit("_", 1)[-1]
            corner = path.stem.rsplit("_", 1)[-1]
            names = [name.format(mode=mode, corner=corner) for name in CHECKS[kind]]
            verdicts = []
            for name in names:
                for owner in ([level] if not name.startswith("link") else
                              [level] if level == "balsam_cluster" else ["balsam_cluster"]):
                    if (owner, name) in results:
                        verdict = results[(owner, name)].split()[0]
                        failed += verdict != "PASS"
                        verdicts.append(f"{name}{'' if owner == level else ' (' + owner + ')'} {verdict}")
            source = "final GDS" if kind == "gds" else f"6_final.odb of {stamp(database)}"
            rows.append((str(relative), f"{path.stat().st_size:,}", digest(path), source,
                         ", ".join(verdicts) if verdicts else "not checked"))

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = [
        "Balsam-LDPC hand-off views",
        f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC} by make handoff at commit {head}"
        f"{' with local changes' if modified else ''}",
        f"layouts: {layout_source}",
        "",
        "  ".join(title.ljust(width) for title, width in zip(("file", "bytes", "sha256", "source"), widths)) + "  checks",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])
    lines.append("")
    for (level, name), text in sorted(results.items()):
        lines.append(f"{level} {name}: {text}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
