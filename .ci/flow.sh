#!/bin/sh
# Implementation job: flow through placement, its own checks, and the early sign-off of the placed database
set -eu

make ci-flow NUM_CORES=8
make check-floorplan NUM_CORES=8
make check-floorplan-case NUM_CORES=8
make ci-flow-case NUM_CORES=8
signoff run signoff/gesso_abi.toml --early build/flow/results/asap7/gesso_abi/base/3_place.odb
