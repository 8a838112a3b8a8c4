date,commit,minutes,threads,verdict,failed
2026-12-21T22:31Z,5d5fa3c,37,8,SIGNOFF PASS, none
