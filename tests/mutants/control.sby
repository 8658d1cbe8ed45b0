[tasks]
tags_gold
tags_mutant
prove
search

[options]
mode prove
prove: depth 4
multiclock on
timeout 150

[engines]
tags_gold: abc pdr
tags_mutant: abc pdr
prove: smtbmc yices
search: abc pdr

[script]
tags_gold: read_rtlil tags_gold.il
tags_mutant: read_rtlil tags_mutant.il
prove: read_rtlil miter.il
search: read_rtlil miter_plain.il
tags_gold: hierarchy -top proof_unit
tags_mutant: hierarchy -top proof_unit
prove: hierarchy -top proof_top
search: hierarchy -top proof_top

[files]
tags_gold: tags_gold.il
tags_mutant: tags_mutant.il
prove: miter.il
search: miter_plain.il
