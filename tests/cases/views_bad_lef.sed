/^  OBS$/a\
    LAYER TopMetal2 ;\
      RECT 100.000 100.000 200.000 200.000 ;
