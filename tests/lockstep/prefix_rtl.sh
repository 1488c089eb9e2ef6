#!/bin/bash
# prefix_rtl.sh PREFIX OUT_DIR FILE...
set -euo pipefail

prefix=$1
out_dir=$2
shift 2

names=$(sed -n 's/^[[:space:]]*\(module\|package\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' "$@" | sort -u)
if [ -z "$names" ]; then
  echo "FAIL no module or package declared in $*"
  exit 1
fi

script=""
for name in $names; do
  script+="s/\\<$name\\>/$prefix$name/g;"
done

mkdir -p "$out_dir"
for file in "$@"; do
  sed "$script" "$file" > "$out_dir/$(basename "$file")"
done

# every declaration renamed, and no old name left in the copy
for name in $names; do
  if grep -nw "$name" "$out_dir"/*.sv; then
    echo "FAIL $name is still named in the copy"
    exit 1
  fi
done
echo "prefixed $(echo $names | wc -w) names with $prefix in $# files"
