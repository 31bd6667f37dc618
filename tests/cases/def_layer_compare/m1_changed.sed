# The first M1 follow-pin of the top row made one site shorter
s/^\(      NEW M1 18 + SHAPE FOLLOWPIN ( 288036 166050 ) ( \)329940 166050 )$/\1329886 166050 )/
