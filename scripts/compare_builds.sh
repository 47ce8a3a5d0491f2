#!/bin/sh
# Compares the result files of two build folders, stage by stage.
# usage: sh scripts/compare_builds.sh BUILD BUILD
set -u
first=$1/orfs/results/ihp-sg13g2/brx
second=$2/orfs/results/ihp-sg13g2/brx
status=0
for variant in base eco_1 eco eco_mend; do
  [ -d "$first/$variant" ] || continue
  for file in $(cd "$first/$variant" && ls | sort); do
    case $file in *.odb|*.def|*.v|*.sdc|*.gds|*.txt|*.lib|*.lef|*.csv) ;; *) continue ;; esac
    if [ ! -f "$second/$variant/$file" ]; then
      echo "only first  $variant/$file"
      continue
    fi
    if cmp -s "$first/$variant/$file" "$second/$variant/$file"; then
      echo "equal       $variant/$file"
    else
      echo "DIFFERENT   $variant/$file"
      status=1
    fi
  done
done
exit $status
