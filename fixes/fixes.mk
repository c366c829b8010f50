# FUNCTION FIXES
# Releases 1.6, 2.3 and 2.4 take the same four fixes into the block line, the
# derivative and its speed grade: the lookup decision answers miss for a tag
# outside the window's track, APB ends a transfer at once with an error while
# the core is in reset, a pclk reset leaves the held request as written, and
# no rewrite enters the format queue between a band's P and Q. The grade's
# decision is its own rewrite, so it takes its own form of the first fix.
# The bench patch adds a run for each fix, and the model's decision with the
# window's track, to every line's bench.
FIXES_PATCHES := fixes/rtl.patch fixes/decision.patch fixes/bench.patch
FIXES_GRADE_PATCHES := fixes/rtl.patch fixes/decision_grade.patch fixes/bench.patch
