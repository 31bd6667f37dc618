# A route line of net _000028_ with a word that is neither a keyword nor a via
s/^      NEW M3 ( 268785 29043 ) ( \* 29475 )$/      NEW M3 ( 268785 29043 ) ( * 29475 ) EXTRA/
