#!/usr/bin/env bash
# packages that the build and the checks use beyond the machine's image
set -euo pipefail

packages=(make python3 git bc)
missing=()
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done

if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

for command in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
  if ! command -v "$command" >/dev/null 2>&1; then
    echo "missing tool: $command" >&2
    exit 1
  fi
done
