#!/bin/sh
set -e
views=$1

# the views must come from a commit, not from a working tree
if [ -n "$(git status --porcelain --untracked-files=no -- . ':!views')" ]; then
    echo "release-views: the working tree differs from its commit outside views/" >&2
    exit 1
fi
commit=$(git rev-parse HEAD)

cat <<TEXT
# memc hand-off views

These files are generated. \`make release-views\` copied them from the build of commit $commit, after \`make views\` had written them in \`$views\`. Every whole sign-off run compares them with the views that it has just built (\`[[rebuilt]]\` in \`signoff/memc.toml\`).

| file | view |
|---|---|
| \`memc.lef\` | abstract: outline, pins with their layers, obstructions on Metal1 to Metal5 and TopMetal1 over the whole outline |
| \`memc_slow.lib\` | timing model at 1.08 V, 125 C, with the slow corner's parasitics |
| \`memc_typ.lib\` | timing model at 1.20 V, 25 C, with the typical parasitics |
| \`memc_fast.lib\` | timing model at 1.32 V, -40 C, with the fast corner's parasitics |
| \`memc_func.sdc\` | constraints of mode \`func\` |
| \`memc_shift.sdc\` | constraints of mode \`shift\` |

The GDS, the scan-inserted netlist and the parasitics are not kept in the repository. \`make views\` builds them again from the same commit and prints these digests:

| file | SHA-256 |
|---|---|
TEXT
cd "$views"
for file in memc.gds memc.v memc_slow.spef memc_typ.spef memc_fast.spef; do
    echo "| \`$file\` | \`$(sha256sum "$file" | cut -d' ' -f1)\` |"
done
