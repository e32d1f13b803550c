#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

make placed
make check-flow
make check-floorplan
make check-floorplan-catches
make timing-place
make equiv
make early
