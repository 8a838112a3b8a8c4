date,commit,minutes,threads,verdict,failed,form
2026-12-21T22:31Z,5d5fa3c,37,8,SIGNOFF PASS, none,working
2026-12-22T02:14Z,2bdc1c5,91,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-22T04:06Z,924a839,91,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-22T11:08Z,aea31c8,68,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,release
2026-12-22T18:59Z,7823f40,50,8,SIGNOFF PASS / ECO SIGNOFF PASS, board-timing eco-board-timing,working
2026-12-22T22:19Z,d91d34d,57,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-22T23:13Z,8ab94f7,53,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,release
2026-12-23T02:26Z,bcc153e,77,8,SIGNOFF PASS / ECO SIGNOFF PASS / S6 SIGNOFF PASS, none,working
2026-12-23T03:45Z,9047735,78,8,SIGNOFF PASS / ECO SIGNOFF PASS / S6 SIGNOFF PASS, none,release
2026-12-23T06:38Z,193d3dd,91,8,SIGNOFF PASS / ECO SIGNOFF PASS / S6 SIGNOFF PASS, none,working
2026-12-23T10:28Z,d30de94,48,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-23T13:18Z,788d670,84,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,release
2026-12-23T21:42Z,8ea0702,72,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-24T08:17Z,9c33f69,103,8,SIGNOFF PASS / ECO SIGNOFF FAIL, flow-sim,working
2026-12-24T10:02Z,8cf3fbd,97,8,SIGNOFF PASS / ECO SIGNOFF PASS, none,working
2026-12-25T08:42Z,5b9c148,102,8,SIGNOFF PASS / ECO SIGNOFF FAIL, pad-ring-drc eco-pad-ring-drc,working
2026-12-25T10:02Z,51d3062,79,8,SIGNOFF PASS / ECO SIGNOFF PASS, pad-ring-drc eco-pad-ring-drc,working
