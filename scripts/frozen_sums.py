# =============================================================================
# frozen_sums.py : checksums of the released revisions A to F
# =============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

RELEASE = "1.0"
RELEASE_COMMIT = "0140ef7"
FILES_LIST = "runs/release-1.0/files.sha256"
BUILT_LIST = "runs/release-1.0/built.sha256"

# The released layouts of revisions C, D, E and F (K4, M3, E5 and F13), held
# byte for byte since release 1.5. A revision's files are read where its
# rules leave them.
LAYOUTS_RELEASE = "1.5"
LAYOUTS_LIST = "runs/release-1.5/layouts.sha256"
LAYOUT_FILES = [
    "build/dcc_c/synth/dcc.v",
    "build/dcc_c/final/dcc.def",
    "build/dcc_c/flow/results/sky130hd/dcc/base/6_final.v",
    "build/dcc_d/synth/dcc.v",
    "build/dcc_d/final/dcc.def",
    "build/dcc_d/flow/results/sky130hd/dcc/base/6_final.v",
    "build/dcc_e/synth/dcc.v",
    "build/dcc_e/final/dcc.def",
    "build/dcc_e/flow/results/sky130hd/dcc/base/6_final.v",
    "build/dcc_f/synth/dcc.v",
    "build/dcc_f/final/dcc.def",
    "build/dcc_f/flow/results/sky130hd/dcc/base/6_final.v",
]

FROZEN_FOLDERS = ["checks", "constraints", "eco", "flow", "model", "rtl", "scripts", "tb", "tests", "tools"]
FROZEN_FILES = ["design.json", "signoff/dcc.toml", "signoff/dcc_revb.toml", "signoff/dcc.limits.toml"]

# Files that revision C shares with A and B. Only the rows that name A or B
# are held, and a pending row under either name would turn a failed sign-off
# into an open one.
REVISIONS = ["dcc", "dcc_revb"]
ROW_FILES = {
    "runs/signoff.csv": "csv",
    "signoff/pending":  "pending",
}

# Paths in the frozen folders that no build, sign-off or check of A or B
# reads. The * of a pattern also matches a /.
LEFT_OUT = [
    ("flow/revc.mk",                 "revision C"),
    ("flow/revc/*",                  "revision C"),
    ("flow/revd.mk",                 "revision D"),
    ("flow/revd/*",                  "revision D"),
    ("eco/revd/*",                   "revision D"),
    ("model/revd*",                  "revision D"),
    ("tests/cases/revd_*",           "revision D"),
    ("constraints/reve/*",           "revision E"),
    ("flow/reve.mk",                 "revision E"),
    ("flow/reve/*",                  "revision E"),
    ("eco/reve/*",                   "revision E"),
    ("model/reve*",                  "revision E"),
    ("tests/cases/reve_*",           "revision E"),
    ("scripts/reve_*",               "revision E"),
    ("constraints/revf/*",           "revision F"),
    ("flow/revf.mk",                 "revision F"),
    ("flow/revf/*",                  "revision F"),
    ("eco/revf/*",                   "revision F"),
    ("scripts/revf_*",               "revision F"),
    ("tests/cases/revf_*",           "revision F"),
    ("checks/gate_share/*",          "revision F's gate-open shares, for its specification section"),
    ("checks/rotator/*",             "revision D's rotator survivors, run by hand"),
    ("*.rst",                        "documents"),
    ("tools/logs/*",                 "log excerpts for the tools' notes"),
    ("scripts/cell_kinds.py",        "report for run records, run by hand"),
    ("scripts/channel_crossings.py", "report for run records, run by hand"),
    ("checks/frozen.mk",             "this check"),
    ("scripts/frozen_sums.py",       "this check"),
]

# New files that may stand in the frozen folders, each with its reason
ALLOWED_NEW = {
    "scripts/compare_parasitics.py":  "revision C's parasitic comparison, run by hand",
    "scripts/compare_parasitics.tcl": "revision C's parasitic comparison, run by hand",
    "scripts/congestion_map.py":      "revision C's overflow map for its run record, run by hand",
    "scripts/placement_report.py":    "revision C's registers by clock domain and unit, for its run record",
    "scripts/clock_power_domains.tcl": "clock power by gated domain, for the run records of revisions D and E",
    "scripts/clock_power_domains.py":  "clock power by gated domain, for the run records of revisions D and E",
    "tools/mutant_equivalence.sh":     "equivalence of a mutant with the RTL, run by hand for revision D's survivors",
}

CACHES = ["__pycache__"]

BUILT_FILES = [
    "build/dcc/synth/dcc.v",
    "build/dcc/final/dcc.def",
    "build/flow/results/sky130hd/dcc/base/6_final.v",
    "build/revb/synth/dcc.v",
    "build/dcc_b/final/dcc.def",
    "build/flow/results/sky130hd/dcc/revb/6_final.v",
]

# The synthesis and layout tools write their name and version into the
# first line, as a comment holding "generated-by:". That line is dropped.
# The files carry no date, and every other line is hashed as written.
TOOL_HEADER = re.compile(rb"^(#|//|/\*).*generated-by:")

ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)(?: \(rows of (\S+)\))?$")
CHUNK = 1 << 20


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------

def left_out(path):
    return next((reason for pattern, reason in LEFT_OUT if fnmatch.fnmatchcase(path, pattern)), None)


def row_names(row, kind):
    if kind == "csv":
        return [row.split(b",", 1)[0].decode(errors="replace")]
    key = row.split(None, 1)[0].decode(errors="replace") if row.strip() else ""
    return [key.split(":", 1)[0]] if ":" in key else []


def held_row(row, kind, names):
    for pattern in row_names(row, kind):
        for name in names:
            if fnmatch.fnmatchcase(name, pattern) or pattern.startswith(name + "-"):
                return True
    return False


# The CSV keeps its title row with the rows of A and B.
def rows_digest(content, kind, names):
    lines = content.splitlines(keepends=True)
    kept = [line for number, line in enumerate(lines)
            if (kind == "csv" and number == 0) or held_row(line, kind, names)]
    return hashlib.sha256(b"".join(kept)).hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def built_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        first = source.readline()
        if not TOOL_HEADER.match(first):
            digest.update(first)
        for block in iter(lambda: source.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Writing the lists
# -----------------------------------------------------------------------------

def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout


def write_lists(root):
    released = git(root, "ls-tree", "-r", "--name-only", RELEASE_COMMIT, "--", *FROZEN_FOLDERS, *FROZEN_FILES)
    paths = sorted(path for path in released.decode().splitlines() if not left_out(path))
    missing = [path for path in FROZEN_FILES if path not in paths]
    if missing:
        raise Failure(f"commit {RELEASE_COMMIT} has no {', '.join(missing)}")

    lines = [f"# Generated by scripts/frozen_sums.py --write from commit {RELEASE_COMMIT} (release {RELEASE})",
             f"# Each sum is that of git show {RELEASE_COMMIT}:PATH. A row entry sums only the lines",
             f"# that name {' or '.join(REVISIONS)}. The Makefile is not listed, since revision C adds to it.",
             "#"]
    lines += [f"# left out  {pattern:30s} {reason}" for pattern, reason in LEFT_OUT]
    for path in paths:
        lines.append(f"{hashlib.sha256(git(root, 'show', f'{RELEASE_COMMIT}:{path}')).hexdigest()}  {path}")
    for path, kind in sorted(ROW_FILES.items()):
        content = git(root, "show", f"{RELEASE_COMMIT}:{path}")
        lines.append(f"{rows_digest(content, kind, REVISIONS)}  {path} (rows of {','.join(REVISIONS)})")
    write_text(os.path.join(root, FILES_LIST), lines)
    print(f"wrote {FILES_LIST}: {len(paths)} files, {len(ROW_FILES)} row sets")

    lines = ["# Generated by scripts/frozen_sums.py --write from the layouts rebuilt from commit "
             f"{RELEASE_COMMIT} (release {RELEASE})",
             "# A first line holding generated-by: is left out of each sum."]
    for path in BUILT_FILES:
        built = os.path.join(root, path)
        if not os.path.isfile(built):
            raise Failure(f"no built file {path}")
        lines.append(f"{built_digest(built)}  {path}")
    write_text(os.path.join(root, BUILT_LIST), lines)
    print(f"wrote {BUILT_LIST}: {len(BUILT_FILES)} files")


def write_layouts(root):
    lines = [f"# Generated by scripts/frozen_sums.py --write-layouts from the released layouts of release "
             f"{LAYOUTS_RELEASE}",
             "# A first line holding generated-by: is left out of each sum."]
    for path in LAYOUT_FILES:
        built = os.path.join(root, path)
        if not os.path.isfile(built):
            raise Failure(f"no built file {path}")
        lines.append(f"{built_digest(built)}  {path}")
    write_text(os.path.join(root, LAYOUTS_LIST), lines)
    print(f"wrote {LAYOUTS_LIST}: {len(LAYOUT_FILES)} files")


def write_text(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Checking
# -----------------------------------------------------------------------------

def read_list(root, name):
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        raise Failure(f"no list {name}")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/frozen_sums.py --write"):
        raise Failure(f"{name} was not written by scripts/frozen_sums.py --write")
    entries = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            raise Failure(f"{name} line {number} unparsed: {line!r}")
        entries.append((match.group(2), match.group(1), match.group(3)))
    if not entries:
        raise Failure(f"{name} lists no file")
    return entries


def new_files(root, listed):
    found = []
    for folder in FROZEN_FOLDERS:
        for directory, folders, files in os.walk(os.path.join(root, folder)):
            folders[:] = sorted(name for name in folders if name not in CACHES)
            for name in sorted(files):
                if name.endswith(".pyc"):
                    continue
                path = os.path.relpath(os.path.join(directory, name), root)
                if path not in listed and not left_out(path):
                    found.append(path)
    return found


def check(root, instead):
    changed = []
    added = []
    allowed = 0
    entries = read_list(root, FILES_LIST)
    built = read_list(root, BUILT_LIST)
    layouts = read_list(root, LAYOUTS_LIST)
    unknown = set(instead) - {path for path, _, _ in entries + built + layouts}
    if unknown:
        raise Failure(f"--instead names a path that no list holds: {', '.join(sorted(unknown))}")
    for path, copy in sorted(instead.items()):
        print(f"read      {copy} in place of {path}")

    # Committed files
    for path, recorded, names in entries:
        source = instead.get(path, os.path.join(root, path))
        if names:
            if path not in ROW_FILES:
                raise Failure(f"{FILES_LIST} holds rows of {path}, which has no row format")
            content = b""
            if os.path.isfile(source):
                with open(source, "rb") as rows:
                    content = rows.read()
            actual = rows_digest(content, ROW_FILES[path], names.split(","))
        elif os.path.isfile(source):
            actual = file_digest(source)
        else:
            changed.append(f"{path} is missing")
            continue
        if actual != recorded:
            what = f"rows of {names} in {path} differ" if names else f"{path} differs"
            changed.append(f"{what} from release {RELEASE} (sha256 {actual[:12]}, recorded {recorded[:12]})")

    # New files
    listed = {path for path, _, _ in entries}
    for path in new_files(root, listed):
        if path in ALLOWED_NEW:
            print(f"allowed   {path}: {ALLOWED_NEW[path]}")
            allowed += 1
        else:
            added.append(f"{path} is new since release {RELEASE} and not in the allow list")

    # Built results
    for path, recorded, _ in built:
        source = instead.get(path, os.path.join(root, path))
        if not os.path.isfile(source):
            changed.append(f"{path} is missing (build revisions A and B first)")
            continue
        actual = built_digest(source)
        if actual != recorded:
            changed.append(f"{path} differs from release {RELEASE} (sha256 {actual[:12]}, recorded {recorded[:12]})")
        else:
            print(f"equal     {path}")

    # Released layouts of revisions C, D, E and F
    for path, recorded, _ in layouts:
        source = instead.get(path, os.path.join(root, path))
        if not os.path.isfile(source):
            changed.append(f"{path} is missing (build revisions C, D, E and F first)")
            continue
        actual = built_digest(source)
        if actual != recorded:
            changed.append(f"{path} differs from release {LAYOUTS_RELEASE} (sha256 {actual[:12]}, "
                           f"recorded {recorded[:12]})")
        else:
            print(f"equal     {path}")

    for failure in changed + added:
        print(f"check_frozen: FAIL {failure}")
    if changed or added:
        print(f"check_frozen: FAIL ({len(changed)} of {len(entries) + len(built) + len(layouts)} entries "
              f"changed or missing, "
              f"{len(added)} new)")
        return 1
    row_sets = sum(1 for _, _, names in entries if names)
    print(f"check_frozen: PASS ({len(entries) - row_sets} committed files, {row_sets} row sets and "
          f"{len(built)} built results equal to release {RELEASE}, {len(layouts)} built results equal to "
          f"release {LAYOUTS_RELEASE}, {allowed} allowed new)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--write-layouts", action="store_true")
    parser.add_argument("--instead", action="append", default=[], metavar="PATH=COPY")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    if args.write:
        write_lists(root)
        return 0
    if args.write_layouts:
        write_layouts(root)
        return 0
    instead = {}
    for pair in args.instead:
        path, separator, copy = pair.partition("=")
        if not separator or not copy:
            raise Failure(f"--instead {pair}: expected PATH=COPY")
        instead[path] = os.path.abspath(copy)
    return check(root, instead)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"check_frozen: FAIL ({failure})")
        sys.exit(1)
    except Exception as error:
        print(f"check_frozen: FAIL ({type(error).__name__}: {error})")
        sys.exit(1)
