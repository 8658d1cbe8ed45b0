[tasks]
prove
search

[options]
prove: mode prove
prove: depth 3
search: mode bmc
search: depth 20
multiclock on
timeout 150

[engines]
smtbmc yices

[script]
prove: read_rtlil miter.il
search: read_rtlil miter_plain.il
hierarchy -top proof_top

[files]
prove: miter.il
search: miter_plain.il
