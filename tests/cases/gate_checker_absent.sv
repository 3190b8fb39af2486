// no checker: every run of make check-offset then lacks the clock gate summary
