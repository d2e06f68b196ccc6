#!/bin/sh
# List the synthesizable sources, packages first
cd "$(dirname "$0")/.." || exit 1
find rtl -name '*_pkg.sv' | sort | sed 's|^rtl/gmd_pkg.sv$|0 &|; t; s|^|1 |' | sort | cut -d' ' -f2
find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
