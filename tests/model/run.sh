#!/usr/bin/env bash
# Reference model self-tests
set -euo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/model
echo "model: running self-tests"
python3 tests/model/test_model.py
