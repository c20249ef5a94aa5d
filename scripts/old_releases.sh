#!/bin/bash
# Rebuild releases 1.0 and 1.1 from commit 2c2e25e and check their final DEF files
#
# The commit is checked out in a worktree under build/ (OLD_RELEASES_DIR), whose own build
# rebuilds both 1.0 layouts from the RTL and applies the ID register ECO to each. The DEF files
# are then checked against the hashes kept in this tree: runs/release-1.0.sha256 for the 1.0
# layouts and runs/release-1.1.sha256 for the ECO layouts of run 032. No sign-off runs here: the
# records of 1.0 and 1.1 stand. Run it while no sign-off run is working (runs/032).

set -u
cd "$(dirname "$0")/.."
root=$PWD

commit=${OLD_RELEASES_COMMIT:-2c2e25e}
work=${OLD_RELEASES_DIR:-build/old-releases}
hashes=("$root/runs/release-1.0.sha256" "$root/runs/release-1.1.sha256")

for file in "${hashes[@]}"; do
  [ -s "$file" ] || { echo "old_releases: $file is missing or empty"; exit 1; }
done
git cat-file -e "$commit^{commit}" 2> /dev/null || { echo "old_releases: commit $commit is not in this clone"; exit 1; }

# A fresh worktree at the commit, with an empty build folder of its own
if [ -d "$work/.git" ] || [ -f "$work/.git" ]; then
  git worktree remove --force "$work" || exit 1
fi
rm -rf "$work"
git worktree prune
mkdir -p "$(dirname "$work")"
git worktree add --detach "$work" "$commit" > /dev/null || { echo "old_releases: no worktree of $commit"; exit 1; }
echo "old_releases: $commit checked out in $work"

# Both 1.0 layouts and their ECO layouts
status=0
for rev in base narrow; do
  started=$SECONDS
  if make -C "$work" eco-gds REV=$rev > "$work/build-$rev.log" 2>&1; then
    echo "old_releases: $rev built in $((SECONDS - started)) s"
  else
    echo "old_releases: the $rev build FAILED after $((SECONDS - started)) s, last lines of $work/build-$rev.log:"
    tail -n 15 "$work/build-$rev.log" | sed 's/^/    /'
    status=1
  fi
done

# The final DEF files against the recorded hashes; a missing file fails
for file in "${hashes[@]}"; do
  if (cd "$work" && sha256sum -c "$file"); then
    echo "old_releases: $(basename "$file") matches"
  else
    echo "old_releases: $(basename "$file") does NOT match"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "old_releases: PASS, releases 1.0 and 1.1 rebuild to their recorded DEF files"
else
  echo "old_releases: FAIL"
fi
exit $status
