# Hand-off view manifest

import argparse
import csv
import hashlib
import os
import subprocess
import sys

SLICE_STAGES = ["slice-synth", "slice-floorplan", "slice-place", "slice-cts", "slice-grt", "slice-route",
                "slice-eco", "slice-final"]
TOP_STAGES = ["top-synth", "top-floorplan", "top-place", "top-cts", "top-grt", "top-route", "top-eco", "top-final"]
ALL_CORNERS = "all"
RC_CORNER = "one RC corner (rcx_patterns.rules), used at SS, TT and FF"
SDC_BASE_MODE = "func and shift, which source it"

# Views: file, level, view, corner, mode, source, stages that made it
# A flow view names its source under the level's results folder, a constraint file under the checkout.
VIEWS = [
    ("sf_slice.lef", "sf_slice", "abstract LEF", ALL_CORNERS, "all", "flow:sf_slice.lef", "abstract"),
    ("sf_slice_slow.lib", "sf_slice", "Liberty timing model", "SS 0.63 V 100 C", "flow constraints, scan_en free",
     "flow:sf_slice_slow.lib", "abstract"),
    ("sf_slice_typ.lib", "sf_slice", "Liberty timing model", "TT 0.70 V 25 C", "flow constraints, scan_en free",
     "flow:sf_slice_typ.lib", "abstract"),
    ("sf_slice_fast.lib", "sf_slice", "Liberty timing model", "FF 0.77 V 0 C", "flow constraints, scan_en free",
     "flow:sf_slice_fast.lib", "abstract"),
    ("sf_slice.gds", "sf_slice", "GDS", ALL_CORNERS, "all", "flow:6_final.gds", "final"),
    ("sf_slice.v", "sf_slice", "post-route netlist", ALL_CORNERS, "all", "flow:6_final.v", "final"),
    ("sf_slice.spef", "sf_slice", "SPEF", RC_CORNER, "all", "flow:6_final.spef", "final"),
    ("sf_top.gds", "sf_top", "GDS with the eight slices merged", ALL_CORNERS, "all", "flow:6_final.gds", "final"),
    ("sf_top.v", "sf_top", "post-route netlist", ALL_CORNERS, "all", "flow:6_final.v", "final"),
    ("sf_top.spef", "sf_top", "SPEF", RC_CORNER, "all", "flow:6_final.spef", "final"),
    ("sf_slice.sdc", "sf_slice", "SDC", ALL_CORNERS, SDC_BASE_MODE, "constraints/sf_slice.sdc", None),
    ("sf_slice_func.sdc", "sf_slice", "SDC", ALL_CORNERS, "func", "constraints/sf_slice_func.sdc", None),
    ("sf_slice_shift.sdc", "sf_slice", "SDC", ALL_CORNERS, "shift", "constraints/sf_slice_shift.sdc", None),
    ("sf_top.sdc", "sf_top", "SDC", ALL_CORNERS, SDC_BASE_MODE, "constraints/sf_top.sdc", None),
    ("sf_top_func.sdc", "sf_top", "SDC", ALL_CORNERS, "func", "constraints/sf_top_func.sdc", None),
    ("sf_top_shift.sdc", "sf_top", "SDC", ALL_CORNERS, "shift", "constraints/sf_top_shift.sdc", None),
    ("grade.tcl", "both", "grade set-up script", ALL_CORNERS, "all", "constraints/grade.tcl", None),
]


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", "-C", project, *args], check=True, capture_output=True, text=True).stdout


def read_stage_hashes(stages):
    recorded = {}
    unrecorded = []
    for stage in stages:
        path = os.path.join(stamps, f"{stage}.hash")
        if not os.path.exists(path):
            unrecorded.append(stage)
            continue
        with open(path) as stream:
            for line in stream:
                digest, name = line.split(maxsplit=1)
                recorded[name.strip()] = digest
    return recorded, unrecorded


# Hash the checkout's files at the working tree and at recent commits
class Commits:
    def __init__(self, depth):
        self.head = git("rev-parse", "--short", "HEAD").strip()
        self.commits = git("rev-list", f"--max-count={depth}", "HEAD").split()
        self.blob_digests = {}
        self.trees = {}

    def tree(self, commit):
        if commit not in self.trees:
            files = {}
            for line in git("ls-tree", "-r", commit).splitlines():
                meta, name = line.split("\t", 1)
                files[name] = meta.split()[2]
            self.trees[commit] = files
        return self.trees[commit]

    def blob_digest(self, blob):
        if blob not in self.blob_digests:
            content = subprocess.run(["git", "-C", project, "cat-file", "blob", blob], check=True,
                                     capture_output=True).stdout
            self.blob_digests[blob] = hashlib.sha256(content).hexdigest()
        return self.blob_digests[blob]

    def differing(self, recorded, commit):
        if commit is None:
            return sorted(name for name, digest in recorded.items()
                          if not os.path.exists(os.path.join(project, name))
                          or sha256_file(os.path.join(project, name)) != digest)
        tree = self.tree(commit)
        return sorted(name for name, digest in recorded.items()
                      if name not in tree or self.blob_digest(tree[name]) != digest)

    # Name the newest commit that matches every recorded input, or the nearest one and what differs
    def describe(self, recorded, unrecorded):
        note = f"; no input record for {', '.join(unrecorded)}" if unrecorded else ""
        if not recorded:
            return f"unknown, no stage recorded its inputs{note}"
        nearest = None
        for commit in self.commits:
            differing = self.differing(recorded, commit)
            if not differing:
                return f"{commit[:7]}{note}"
            if nearest is None or len(differing) < len(nearest[1]):
                nearest = (commit, differing)
        if not self.differing(recorded, None):
            return f"uncommitted changes on {self.head}{note}"
        commit, differing = nearest
        inputs = "input" if len(differing) == 1 else "inputs"
        return (f"no commit of the last {len(self.commits)} matches; nearest {commit[:7]}, which differs in "
                f"{len(differing)} {inputs} ({', '.join(differing[:4])}){note}")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--flow-work", required=True)
parser.add_argument("--project", required=True)
parser.add_argument("--eco", default="")
parser.add_argument("--depth", type=int, default=200)
args = parser.parse_args()
project = os.path.abspath(args.project)
stamps = os.path.join(args.flow_work, "stamps")

# Pick each level's stages
# The hold ECO stage counts only where the flow ran it.
chains = {}
for level, stages in (("sf_slice", SLICE_STAGES), ("sf_top", TOP_STAGES)):
    chains[level] = [stage for stage in stages if args.eco or not stage.endswith("-eco")]
chains["sf_slice", "abstract"] = chains["sf_slice"] + ["slice-abstract"]
chains["sf_slice", "final"] = chains["sf_slice"]
chains["sf_top", "final"] = chains["sf_top"] + chains["sf_slice"] + ["slice-abstract"]

# Check the folder against the list
listed = {view[0] for view in VIEWS}
present = {name for name in os.listdir(args.views) if os.path.isfile(os.path.join(args.views, name))}
missing = sorted(listed - present)
unlisted = sorted(present - listed - {"manifest.csv"})
if missing or unlisted:
    print(f"FAIL: views missing {missing}, views not in the manifest {unlisted}")
    sys.exit(1)

# Trace each view to its database and commit
commits = Commits(args.depth)
provenance = {}
rows = []
for name, level, view, corner, mode, source, stage in VIEWS:
    if source.startswith("flow:"):
        results = os.path.join(args.flow_work, "results", "asap7", level, "base")
        source_path = os.path.join(results, source[len("flow:"):])
        database = os.path.join(results, "6_final.odb")
        if not os.path.exists(database):
            print(f"FAIL: {database} does not exist")
            sys.exit(1)
        if database not in provenance:
            provenance[database] = sha256_file(database)
        database_text = f"{database} (sha256 {provenance[database][:16]})"
        key = (level, stage)
        if key not in provenance:
            provenance[key] = commits.describe(*read_stage_hashes(chains[key]))
            print(f"Views: commit of the {level} {stage} views: {provenance[key]}")
        commit = provenance[key]
    else:
        source_path = os.path.join(project, source)
        database_text = "none, taken from the checkout"
        changed = subprocess.run(["git", "-C", project, "diff", "--quiet", "HEAD", "--", source]).returncode
        commit = commits.head if changed == 0 else f"uncommitted changes on {commits.head}"
    digest = sha256_file(os.path.join(args.views, name))
    if sha256_file(source_path) != digest:
        print(f"FAIL: {name} differs from its source {source_path}")
        sys.exit(1)
    rows.append([name, level, view, corner, mode, source_path, database_text, commit, digest])

# Write the manifest
with open(os.path.join(args.views, "manifest.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "level", "view", "corner", "mode", "source", "database", "commit", "sha256"])
    writer.writerows(rows)
print(f"Views: manifest.csv lists {len(rows)} files")
