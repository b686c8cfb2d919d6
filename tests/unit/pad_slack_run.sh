#!/bin/sh
# Pad slack check on its bad cases

set -u
cd "$(dirname "$0")/../.."
make --no-print-directory test-pad-slack
