#!/bin/bash
# compares the released levels' files of two build folders byte by byte
# usage: compare_builds.sh NEW_BUILD REFERENCE_BUILD LEVEL... (a lane level's views are compared too)
set -u
new=$1
reference=$2
shift 2

same=0
total=0
differ=""
for level in "$@"; do
    files="6_final.def 6_final.v 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef 6_final.gds"
    case $level in
        *mono/*jdec_lane) files="$files abstract/jdec_lane_mono.lef abstract/jdec_lane_mono_slow.lib abstract/jdec_lane_mono_typ.lib abstract/jdec_lane_mono_fast.lib" ;;
        *jdec_lane) files="$files abstract/jdec_lane.lef abstract/jdec_lane_slow.lib abstract/jdec_lane_typ.lib abstract/jdec_lane_fast.lib" ;;
    esac
    for file in $files; do
        total=$((total + 1))
        if [ ! -f "$new/$level/$file" ] || [ ! -f "$reference/$level/$file" ]; then
            differ="$differ $level/$file(missing)"
        elif cmp -s "$new/$level/$file" "$reference/$level/$file"; then
            same=$((same + 1))
        else
            differ="$differ $level/$file"
        fi
    done
done
echo "compare: $same of $total identical; differ:${differ:- none}"
test $same -eq $total
