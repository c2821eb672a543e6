#!/bin/sh
# Clone with a stray empty file named by a glob
# deliberate test input: the file check must refuse it
set -eu
clone="$1"
rm -rf "$clone"
git clone -q . "$clone"
: > "$clone/constraints/*.sv*"
git -C "$clone" add 'constraints/\*.sv\*'
