#!/usr/bin/env bash
# fit_via_rc.py must fit a two-net case exactly, must read a marked resistor
# that holds a wire and a cut as both, must stop on a resistor that is no sum
# of a wire and cuts of the eight cut layers, and must leave out a net whose
# estimate is not a tree.
# Usage: fit_via_rc_bad.sh WORK
set -uo pipefail

work=$1
rm -rf "$work" && mkdir -p "$work"
scripts=$(dirname "$(realpath "$0")")/../../scripts

header='*SPEF "ieee 1481-1999"
*DESIGN "case"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
'

# Net n1 reaches b:A through V1, V2, 500 ohm of wire and V2; n2 reaches e:A
# through V2, 1 kohm of wire, V2 and V3. Routed, they read 610 and 1150 ohm,
# so V1 stays at its 17.2 ohm, V2 is 46.4 and V3 57.2.
marked() {
  echo "$header"
  cat <<EOF
*D_NET n1 10.0
*CONN
*I a:Y O *D BUFx2
*I b:A I *D BUFx2
*I c:A I *D BUFx2
*CAP
1 n1:1 5.0
2 n1:2 5.0
*RES
1 a:Y n1:1 3000
2 n1:1 n1:2 0.5
3 n1:2 b:A $1
4 n1:1 c:A 0.1
$2
*END

*D_NET n2 20.0
*CONN
*I d:Y O *D BUFx2
*I e:A I *D BUFx2
*CAP
1 n2:1 20.0
*RES
1 d:Y n2:1 2000
2 n2:1 n2:2 1.0
3 n2:2 e:A 6000
*END
EOF
}

{
  echo "$header"
  cat <<'EOF'
*D_NET n1 12.0
*CONN
*I a:Y O *D BUFx2
*I b:A I *D BUFx2
*I c:A I *D BUFx2
*CAP
1 n1:1 6.0
2 n1:2 6.0
*RES
1 a:Y n1:1 0.06
2 n1:1 n1:2 0.5
3 n1:2 b:A 0.05
4 n1:1 c:A 0.16
*END

*D_NET n2 22.0
*CONN
*I d:Y O *D BUFx2
*I e:A I *D BUFx2
*CAP
1 n2:1 22.0
*RES
1 d:Y n2:1 0.05
2 n2:1 n2:2 1.0
3 n2:2 e:A 0.1
*END
EOF
} > "$work/routed.spef"

cat > "$work/routed.def" <<'EOF'
VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- n1 ( a Y ) ( b A ) ( c A )
  + ROUTED M2 ( 0 0 ) ( 60000 0 ) ;
- n2 ( d Y ) ( e A )
  + ROUTED M6 ( 0 0 ) ( 100000 0 ) ;
END NETS
EOF
echo '{"checks": [{"source_path": [{"pin": "a/Y", "net": "n1", "capacitance": 1e-15}, {"pin": "b/A", "net": "n1"}]}]}' \
  > "$work/paths.json"

marked 2000 "" > "$work/good.spef"
marked 2000.5 "" > "$work/mixed.spef"
marked 300000 "" > "$work/range.spef"
marked 2000 "5 c:A n1:2 0.2" > "$work/loop.spef"

status=0
fit() {
  python3 "$scripts/fit_via_rc.py" "$work/$1.spef" "$work/routed.spef" "$work/routed.def" "$work/paths.json" \
    > "$work/$1.log" 2>&1
}

if ! fit good || ! grep -q 'V2 -resistance 4.640E-02' "$work/good.log" \
    || ! grep -q 'V3 -resistance 5.720E-02' "$work/good.log"; then
  echo "FAIL: the good case does not fit to V2 46.4 and V3 57.2 ohm"
  status=1
fi
# with 500 ohm of wire joined to n1's last V2, the fit runs but is no longer exact
if ! fit mixed || ! grep -q 'V2 -resistance' "$work/mixed.log"; then
  echo "FAIL: the case with a wire and a cut in one resistor was not read"
  status=1
fi
if fit range; then
  echo "FAIL: the case with a resistor of 300 Mohm passed"
  status=1
else
  echo "the out-of-range case stops: $(tail -1 "$work/range.log")"
fi
if ! fit loop || ! grep -q '1 (1 on the paths) whose estimate is not a tree' "$work/loop.log"; then
  echo "FAIL: the net with a loop was not left out"
  status=1
fi
exit $status
