#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# base_build.sh
# Base layers of release 1.2 from its own commit
# ------------------------------------------------------------------------------

# Release 1.2.1 changes the metal layers alone, so its base layers must be
# exactly release 1.2's. They are built by release 1.2's own Makefile, flow and
# RTL, taken from its commit into the build folder, and the final database is
# compared with the checksum that runs/base_checksum.txt records.

set -euo pipefail
cd "$(dirname "$0")/.."

commit=$(awk '$1 == "commit" { print $2 }' runs/base_checksum.txt)
expected=$(awk '$1 == "sha256" { print $2 }' runs/base_checksum.txt)
threads=$(awk '$1 == "threads" { print $2 }' runs/base_checksum.txt)
source_dir=build/base/src
database=$source_dir/build/flow/results/ihp-sg13g2/galah_ec/eco/6_final.odb

fail() {
  echo "base_build: FAIL: $*" >&2
  exit 1
}

[[ -n $commit && -n $expected && -n $threads ]] || fail "runs/base_checksum.txt lacks the commit, sha256 or threads line"

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  fail "this clone does not hold commit $commit of release 1.2, whose base layers release 1.2.1 keeps; a release sign-off needs a clone with the full history (git clone without --depth, or git fetch --unshallow)"
fi

# Source tree of the commit, taken again only when the commit differs
if [[ ! -f $source_dir/.base_commit || $(cat "$source_dir/.base_commit") != "$commit" ]]; then
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  git archive "$commit" | tar -x -C "$source_dir"
  # The flow keeps source dates by content through git, so the tree gets its own
  (
    cd "$source_dir"
    git init -q
    git add -A
    git -c user.name=base -c user.email=base@localhost commit -q -m "release 1.2 base layers ($commit)"
  )
  echo "$commit" > "$source_dir/.base_commit"
fi

# The commit is fixed, so a database with the recorded checksum is kept, and
# release 1.2's ECO stage, which its Makefile runs on every call, is not run
if [[ -f $database && $(sha256sum "$database" | cut -d' ' -f1) == "$expected" ]]; then
  echo "base_build: PASS: $database of commit $commit has the recorded sha256 $expected (kept)"
  exit 0
fi
mkdir -p "$source_dir/build"
make -C "$source_dir" eco THREADS="$threads"

[[ -f $database ]] || fail "the base build wrote no $database"
actual=$(sha256sum "$database" | cut -d' ' -f1)
if [[ $actual != "$expected" ]]; then
  fail "the base database $database has sha256 $actual, and runs/base_checksum.txt records $expected for commit $commit"
fi
echo "base_build: PASS: $database of commit $commit has the recorded sha256 $actual"
