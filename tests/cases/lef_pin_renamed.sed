# rec_ready renamed
s/^  PIN rec_ready$/  PIN rec_ready_n/
s/^  END rec_ready$/  END rec_ready_n/
