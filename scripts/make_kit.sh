#!/bin/sh
set -eu

source_dir=${1:?usage: make_kit.sh PLATFORM_DIR KIT_DIR}
kit_dir=${2:?usage: make_kit.sh PLATFORM_DIR KIT_DIR}
withdrawn=fakeram_256x128

rm -rf "$kit_dir.tmp"
mkdir -p "$(dirname "$kit_dir")"
cp -a "$source_dir" "$kit_dir.tmp"

# Withdrawn shape
find "$kit_dir.tmp" -name "*$withdrawn*" -print -exec rm -f {} +

# Every other memory shape stays
before=$(find "$source_dir" -name 'fake*' -type f | sed "s|^$source_dir/||" | grep -v "$withdrawn" | sort)
after=$(find "$kit_dir.tmp" -name 'fake*' -type f | sed "s|^$kit_dir.tmp/||" | sort)
if [ "$before" != "$after" ]; then
    echo "make_kit: memory views differ from the platform beyond $withdrawn" >&2
    exit 1
fi
if grep -rlq "$withdrawn" "$kit_dir.tmp"; then
    echo "make_kit: $withdrawn still named in $(grep -rl "$withdrawn" "$kit_dir.tmp" | head -1)" >&2
    exit 1
fi

rm -rf "$kit_dir"
mv "$kit_dir.tmp" "$kit_dir"
echo "make_kit: $(echo "$after" | grep -c '\.lef$') memory LEFs in $kit_dir, $withdrawn removed"
