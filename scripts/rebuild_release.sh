#!/usr/bin/env bash
# Released layouts rebuilt from their commits, each final DEF held to its
# committed SHA-256 (lines of DIGESTS: digest, release, DEF path):
#   rebuild_release.sh RELEASE [DIGESTS]
#   rebuild_release.sh --compare-only RELEASE DEF FILE [DIGESTS]
# The second form builds nothing: it holds FILE to the digest of RELEASE's DEF.
set -euo pipefail
cd "$(dirname "$0")/.."
usage="usage: rebuild_release.sh RELEASE [DIGESTS], or --compare-only RELEASE DEF FILE [DIGESTS]"
compare_only=
if [ "${1:-}" = --compare-only ]; then
  compare_only=1
  shift
fi
release=${1:?$usage}
if [ -n "$compare_only" ]; then
  def=${2:?$usage}
  file=${3:?$usage}
  digests=${4:-runs/release_digests.sha256}
else
  digests=${2:-runs/release_digests.sha256}
fi
releases=${RELEASES_DIR:-build/releases}
# The digests were taken at the flow's 8 threads
threads=8

# Name each release's commit, its make targets and its final DEFs
case "$release" in
  1.0)
    commit=63ab9dc
    targets="final"
    defs="build/flow/results/ihp-sg13g2/baotou/base/6_final.def"
    ;;
  1.1)
    commit=c767891
    targets="final eco1-final"
    defs="build/flow/results/ihp-sg13g2/baotou/base/6_final.def build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def"
    ;;
  *)
    echo "rebuild_release: FAIL no release $release (known: 1.0, 1.1)"
    exit 1
    ;;
esac
if [ ! -f "$digests" ]; then
  echo "rebuild_release: FAIL no digests file $digests"
  exit 1
fi

# compare DEF FILE: FILE's SHA-256 against the one digest of the release's DEF
compare() {
  local actual expected
  if [ ! -f "$2" ]; then
    echo "rebuild_release: FAIL $release $1 was not built"
    return 1
  fi
  actual=$(sha256sum "$2" | cut -d' ' -f1)

  # Compare the release as a string, since awk takes 1.00 for 1.0 when both look numeric
  expected=$(awk -v rel="$release" -v def="$1" '$2 "" == rel "" && $3 == def {print $1}' "$digests")
  if [ -z "$expected" ]; then
    echo "rebuild_release: FAIL $release $1 has no digest in $digests (built $actual)"
  elif [ "$(wc -l <<< "$expected")" -gt 1 ]; then
    echo "rebuild_release: FAIL $release $1 has more than one digest in $digests (built $actual)"
  elif [ "$actual" != "$expected" ]; then
    echo "rebuild_release: FAIL $release $1 is $actual, committed $expected"
  else
    echo "rebuild_release: PASS $release $1 $actual"
    return 0
  fi
  return 1
}

if [ -n "$compare_only" ]; then
  case " $defs " in
    *" $def "*) compare "$def" "$file" ;;
    *) echo "rebuild_release: FAIL $def is no final DEF of release $release"; exit 1 ;;
  esac
  exit
fi

# Check out the commit into a worktree of its own, away from any other folder
tree=$releases/$release
if [ ! -d "$tree" ]; then
  mkdir -p "$releases"
  git worktree add --detach "$tree" "$commit"
fi
if [ "$(git -C "$tree" rev-parse HEAD)" != "$(git rev-parse "$commit^{commit}")" ]; then
  echo "rebuild_release: FAIL $tree holds $(git -C "$tree" rev-parse --short HEAD), not $commit"
  exit 1
fi
if [ -n "$(git -C "$tree" status --porcelain --untracked-files=no)" ]; then
  echo "rebuild_release: FAIL $tree has changes of its own"
  exit 1
fi

# Build the final layouts with the commit's own make and thread count, and
# none of the calling make's flags, variables or run name
echo "rebuild_release: release $release, commit $commit, make $targets in $tree"
mkdir -p "$tree/build"
start=$(date +%s)
if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u GNUMAKEFLAGS -u RUN \
  make -C "$tree" NUM_CORES="$threads" $targets > "$tree/build/rebuild.log" 2>&1; then
  tail -20 "$tree/build/rebuild.log"
  echo "rebuild_release: FAIL make $targets failed for release $release"
  exit 1
fi
echo "rebuild_release: built in $(( $(date +%s) - start )) s"

# Compare each final DEF with its committed digest
status=0
for def in $defs; do
  compare "$def" "$tree/$def" || status=1
done
exit $status
