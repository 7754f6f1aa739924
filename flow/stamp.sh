#!/usr/bin/env bash
# KEY SETTINGS FILE...: the hash of the settings and the files' contents goes into KEY, which is
# rewritten only when the hash changes, so that make sees a change of content and not of date
set -euo pipefail
key=$1
settings=$2
shift 2

hash=$({ printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum)
hash=${hash%% *}

# A report call leaves the keys of the build stages named in STAMP_KEEP as they are, so that it
# never makes a build that another checkout is running start again.
stage=$(basename "$key" .key)
mkdir -p "$(dirname "$key")"
if [[ -f $key && $(<"$key") != "$hash" && " ${STAMP_KEEP:-} " == *" $stage "* ]]; then
  echo "note: $key is kept, although its inputs differ here; only reports were asked for" >&2
elif [[ ! -f $key || $(<"$key") != "$hash" ]]; then
  printf '%s\n' "$hash" > "$key.new"
  mv "$key.new" "$key"
fi
echo "$key"
