#!/usr/bin/env bash
# KEY SETTINGS FILE...: the hash of the settings and the files' contents goes into KEY, which is
# rewritten only when the hash changes, so that make sees a change of content and not of date
set -euo pipefail
key=$1
settings=$2
shift 2

hash=$({ printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum)
hash=${hash%% *}

mkdir -p "$(dirname "$key")"
if [[ ! -f $key || $(<"$key") != "$hash" ]]; then
  printf '%s\n' "$hash" > "$key.new"
  mv "$key.new" "$key"
fi
echo "$key"
