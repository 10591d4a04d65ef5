#!/bin/sh
set -eu

source_dir=$1
target_dir=$2
staging="$target_dir.staging"

test -f "$source_dir/config.mk"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$staging"

# WITHDRAWN SHAPE
rm "$staging/lef/fakeram_256x64.lef"
rm "$staging/lib/NLDM/fakeram_256x64.lib"
rm "$staging/verilog/fakeram_256x64.v"

left=$(find "$staging" -name '*fakeram_256x64*')
if [ -n "$left" ]; then
    echo "make_platform: fakeram_256x64 still present: $left" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "make_platform: $target_dir without fakeram_256x64"
