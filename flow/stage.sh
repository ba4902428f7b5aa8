#!/bin/bash
set -euo pipefail

output=$1
command=$2
shift 2
stamp=$output.sha256

digest=$({
    printf '%s\n' "$command"
    for name in ${STAGE_SETTINGS:-}; do printf '%s=%s\n' "$name" "${!name-}"; done
    sha256sum "$@"
} | sha256sum | cut -c1-64)

# skip when nothing that the stage reads has changed
if [[ -f $output && -f $stamp && $(<"$stamp") == "$digest" ]]; then
    echo "$(basename "$output"): inputs unchanged"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")"
start=$(date +%s)
bash -o pipefail -c "$command"
echo "$digest" >"$stamp"
elapsed=$(($(date +%s) - start))
echo "$(basename "$output"): $elapsed s"
printf '%s\t%s\n' "$(basename "$output")" "$elapsed" >>"$(dirname "$output")/run_times.tsv"
