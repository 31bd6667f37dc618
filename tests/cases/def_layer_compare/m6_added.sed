# A second M6 wire on net _000028_, beside its own
/^      NEW M6 ( 263436 30032 ) ( 265212 \* )$/a\
      NEW M6 ( 263436 30160 ) ( 265212 * )
