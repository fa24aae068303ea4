landing,commit,ci_seconds,budget_seconds,what ran
first landing,unrecorded,941,1800,release 1.x flow and checks (as reported by CI)
release 1.0,unrecorded,1047,1800,release 1.x flow and checks (as reported by CI)
release 1.1,77c0268,1841,1800,release 1.x flow and checks with the release 1.1 ECO (as reported by CI)
