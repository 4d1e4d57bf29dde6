#!/bin/sh
# ssu_depend against a copy with one rank-loop term stuck at 0: run.sh [C D], default 3 2 (mutant 23)
set -e
cd "$(dirname "$0")/../.."
c=${1:-3}
d=${2:-2}
here=runs/mutant-23-eqy
work=${EQY_WORK:-build/mutant-23-eqy}/c$c-d$d
mkdir -p $work

# Mutated copy: extended_cluster[d] reads 0 in the '!extended_cluster[d]' term of copy (c, d) only
copy=$work/ssu_depend_c${c}_d${d}.sv
sed "s/(!extended_cluster\[d\] \&\& extended_cluster\[c\])/(!((c == $c \&\& d == $d) ? 1'b0 : extended_cluster[d]) \&\& extended_cluster[c])/" \
  rtl/ssu_depend.sv > $copy
if [ "$(diff rtl/ssu_depend.sv $copy | grep -c '^[<>]')" != 2 ]; then
  echo "FAIL mutant-23-eqy: the copy does not differ from rtl/ssu_depend.sv in exactly one line"
  exit 1
fi
diff rtl/ssu_depend.sv $copy > $work/copy.diff || true

sed -e "s|@GOLD@|$PWD/rtl/ssu_depend.sv|" -e "s|@GATE@|$PWD/$copy|" -e "s|@PKG@|$PWD/rtl/ssu_pkg.sv|" \
  $here/ssu_depend.eqy > $work/ssu_depend.eqy
(cd $work && timeout 1800 eqy -f -j 2 -d run ssu_depend.eqy > eqy.log 2>&1) || true

# eqy marks its run folder with a file named after the outcome; a time-out or a crash leaves no PASS
if [ -f $work/run/PASS ] && [ ! -e $work/run/FAIL ] && grep -q "Successfully proved designs equivalent" $work/eqy.log; then
  echo "PASS mutant-23-eqy: copy c=$c d=$d proved equivalent to ssu_depend"
else
  echo "FAIL mutant-23-eqy: copy c=$c d=$d not proved equivalent (see $work/eqy.log)"
  exit 1
fi
