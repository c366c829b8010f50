First whole sign-off run
========================

The layout was rebuilt by `make views` from the RTL with the protocol-model fixes and the full clock gating, then
the sign-off command ran every check with 12 cores. The run ended SIGNOFF OPEN in 22 minutes: 28 checks passed and
only mutants stayed open (23 of 30 caught over all modules, bar 26; the control-logic draw passed).

========================  ==========
Figure                    Value
========================  ==========
setup slack               +0.524 ns
hold slack                +0.067 ns
clock latency             2.26 ns
power (workload)          55.2 mW
static IR drop            0.075 %
DRC markers               0
synthesized cells         28,110
========================  ==========

A trial on the earlier layout had failed structure on the two APB byte-address bits, which the configuration now
allows with a reason, and rtl and gatesim because that layout was older than the RTL. All three pass here. The
figures are recorded in runs/signoff.csv.
