#!/usr/bin/env bash
# Reference model self-tests
set -euo pipefail
cd "$(dirname "$0")/../.."

# MODEL_BUILD moves the scratch folder out of build/
export MODEL_BUILD=${MODEL_BUILD:-build/model}
mkdir -p "$MODEL_BUILD"
echo "model: running self-tests, scratch in $MODEL_BUILD"
python3 tests/model/test_model.py
