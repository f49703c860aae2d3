# the frozen base: no start database to compare with
