#!/bin/sh
# tools the test command uses; prints the missing ones and fails if any is missing
missing=""
for tool in make python3 verilator signoff gatesyn laypnr poppy eqcheck openroad sha256sum; do
  command -v "$tool" >/dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "missing:$missing" >&2
  exit 1
fi
