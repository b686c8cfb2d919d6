#!/bin/sh
# PLL view check on the views and on its bad cases

set -u
cd "$(dirname "$0")/../.."
make --no-print-directory pll-views && make --no-print-directory test-pll-views
