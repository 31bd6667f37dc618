# One of the two VIA56 of net _000028_ taken out
/^      NEW M5 ( 265212 30032 ) VIA56$/d
