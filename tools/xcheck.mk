# four-state simulator of the reset check ({files} and {top} are filled in by scripts/xcheck.py),
# and the start of the simulator's own error lines, which the check's report quotes
XCHECK_SIMULATOR := poppy sim -f {files} --top {top}
XCHECK_FAILURE := ^ERROR:
